# the DROP_UNDERFLOW counter's clock gate loses its reset term, so the counter keeps its count through a reset
s/^    assign enable = reset | clear | event_q\[i\];$/    assign enable = (i == 6 ? 1'b0 : reset) | clear | event_q[i];/
