# the write response error flag loses its reset, so s_axil_bresp starts unknown
/^      bresp_error_q <= 1'b0;$/d
