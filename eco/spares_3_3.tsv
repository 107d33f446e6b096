cluster	kind	master	instance	x	y	orientation	state
spare_r0c0	inv0	INVx2_ASAP7_75t_L	spare_r0c0_inv0	14.256	9.720	N	free
spare_r0c0	inv1	INVx2_ASAP7_75t_L	spare_r0c0_inv1	14.094	11.880	N	free
spare_r0c0	buf0	BUFx4_ASAP7_75t_L	spare_r0c0_buf0	13.392	12.960	N	free
spare_r0c0	buf1	BUFx4_ASAP7_75t_L	spare_r0c0_buf1	14.202	12.960	N	free
spare_r0c0	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c0_nand0	11.664	9.720	N	free
spare_r0c0	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c0_nand1	12.312	9.720	N	free
spare_r0c0	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c0_nor0	12.960	9.720	N	free
spare_r0c0	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c0_nor1	13.608	9.720	N	free
spare_r0c0	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c0_aoi	11.880	10.800	N	free
spare_r0c0	oai	OAI22xp5_ASAP7_75t_L	spare_r0c0_oai	13.230	10.800	N	free
spare_r0c0	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c0_xnor	13.176	11.880	N	free
spare_r0c0	and	AND2x2_ASAP7_75t_L	spare_r0c0_and	13.986	10.800	N	free
spare_r0c0	or	OR2x2_ASAP7_75t_L	spare_r0c0_or	11.826	11.880	N	free
spare_r0c0	flop	SDFHx1_ASAP7_75t_L	spare_r0c0_flop	11.610	12.960	N	free
spare_r0c0	tielo	TIELOx1_ASAP7_75t_L	spare_r0c0_tielo	12.636	10.800	N	free
spare_r0c0	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c0_tiehi	12.582	11.880	N	free
spare_r0c1	inv0	INVx2_ASAP7_75t_L	spare_r0c1_inv0	39.258	9.720	N	free
spare_r0c1	inv1	INVx2_ASAP7_75t_L	spare_r0c1_inv1	39.096	11.880	N	free
spare_r0c1	buf0	BUFx4_ASAP7_75t_L	spare_r0c1_buf0	38.394	12.960	N	free
spare_r0c1	buf1	BUFx4_ASAP7_75t_L	spare_r0c1_buf1	39.204	12.960	N	free
spare_r0c1	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c1_nand0	36.666	9.720	N	free
spare_r0c1	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c1_nand1	37.314	9.720	N	free
spare_r0c1	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c1_nor0	37.962	9.720	N	free
spare_r0c1	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c1_nor1	38.610	9.720	N	free
spare_r0c1	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c1_aoi	36.882	10.800	N	free
spare_r0c1	oai	OAI22xp5_ASAP7_75t_L	spare_r0c1_oai	38.232	10.800	N	free
spare_r0c1	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c1_xnor	38.178	11.880	N	free
spare_r0c1	and	AND2x2_ASAP7_75t_L	spare_r0c1_and	38.988	10.800	N	free
spare_r0c1	or	OR2x2_ASAP7_75t_L	spare_r0c1_or	36.828	11.880	N	free
spare_r0c1	flop	SDFHx1_ASAP7_75t_L	spare_r0c1_flop	36.612	12.960	N	free
spare_r0c1	tielo	TIELOx1_ASAP7_75t_L	spare_r0c1_tielo	37.638	10.800	N	free
spare_r0c1	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c1_tiehi	37.584	11.880	N	free
spare_r0c2	inv0	INVx2_ASAP7_75t_L	spare_r0c2_inv0	64.260	9.720	N	free
spare_r0c2	inv1	INVx2_ASAP7_75t_L	spare_r0c2_inv1	64.098	11.880	N	free
spare_r0c2	buf0	BUFx4_ASAP7_75t_L	spare_r0c2_buf0	63.396	12.960	N	free
spare_r0c2	buf1	BUFx4_ASAP7_75t_L	spare_r0c2_buf1	64.206	12.960	N	free
spare_r0c2	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c2_nand0	61.668	9.720	N	free
spare_r0c2	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c2_nand1	62.316	9.720	N	free
spare_r0c2	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c2_nor0	62.964	9.720	N	free
spare_r0c2	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c2_nor1	63.612	9.720	N	free
spare_r0c2	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c2_aoi	61.884	10.800	N	free
spare_r0c2	oai	OAI22xp5_ASAP7_75t_L	spare_r0c2_oai	63.234	10.800	N	free
spare_r0c2	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c2_xnor	63.180	11.880	N	free
spare_r0c2	and	AND2x2_ASAP7_75t_L	spare_r0c2_and	63.990	10.800	N	free
spare_r0c2	or	OR2x2_ASAP7_75t_L	spare_r0c2_or	61.830	11.880	N	free
spare_r0c2	flop	SDFHx1_ASAP7_75t_L	spare_r0c2_flop	61.614	12.960	N	free
spare_r0c2	tielo	TIELOx1_ASAP7_75t_L	spare_r0c2_tielo	62.640	10.800	N	free
spare_r0c2	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c2_tiehi	62.586	11.880	N	free
spare_r0c3	inv0	INVx2_ASAP7_75t_L	spare_r0c3_inv0	89.262	9.720	N	free
spare_r0c3	inv1	INVx2_ASAP7_75t_L	spare_r0c3_inv1	89.100	11.880	N	free
spare_r0c3	buf0	BUFx4_ASAP7_75t_L	spare_r0c3_buf0	88.398	12.960	N	free
spare_r0c3	buf1	BUFx4_ASAP7_75t_L	spare_r0c3_buf1	89.208	12.960	N	free
spare_r0c3	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c3_nand0	86.670	9.720	N	free
spare_r0c3	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c3_nand1	87.318	9.720	N	free
spare_r0c3	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c3_nor0	87.966	9.720	N	free
spare_r0c3	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c3_nor1	88.614	9.720	N	free
spare_r0c3	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c3_aoi	86.886	10.800	N	free
spare_r0c3	oai	OAI22xp5_ASAP7_75t_L	spare_r0c3_oai	88.236	10.800	N	free
spare_r0c3	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c3_xnor	88.182	11.880	N	free
spare_r0c3	and	AND2x2_ASAP7_75t_L	spare_r0c3_and	88.992	10.800	N	free
spare_r0c3	or	OR2x2_ASAP7_75t_L	spare_r0c3_or	86.832	11.880	N	free
spare_r0c3	flop	SDFHx1_ASAP7_75t_L	spare_r0c3_flop	86.616	12.960	N	free
spare_r0c3	tielo	TIELOx1_ASAP7_75t_L	spare_r0c3_tielo	87.642	10.800	N	free
spare_r0c3	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c3_tiehi	87.588	11.880	N	free
spare_r0c4	inv0	INVx2_ASAP7_75t_L	spare_r0c4_inv0	114.264	9.720	N	free
spare_r0c4	inv1	INVx2_ASAP7_75t_L	spare_r0c4_inv1	114.102	11.880	N	free
spare_r0c4	buf0	BUFx4_ASAP7_75t_L	spare_r0c4_buf0	113.400	12.960	N	free
spare_r0c4	buf1	BUFx4_ASAP7_75t_L	spare_r0c4_buf1	114.210	12.960	N	free
spare_r0c4	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c4_nand0	111.672	9.720	N	free
spare_r0c4	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c4_nand1	112.320	9.720	N	free
spare_r0c4	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c4_nor0	112.968	9.720	N	free
spare_r0c4	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c4_nor1	113.616	9.720	N	free
spare_r0c4	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c4_aoi	111.888	10.800	N	free
spare_r0c4	oai	OAI22xp5_ASAP7_75t_L	spare_r0c4_oai	113.238	10.800	N	free
spare_r0c4	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c4_xnor	113.184	11.880	N	free
spare_r0c4	and	AND2x2_ASAP7_75t_L	spare_r0c4_and	113.994	10.800	N	free
spare_r0c4	or	OR2x2_ASAP7_75t_L	spare_r0c4_or	111.834	11.880	N	free
spare_r0c4	flop	SDFHx1_ASAP7_75t_L	spare_r0c4_flop	111.618	12.960	N	free
spare_r0c4	tielo	TIELOx1_ASAP7_75t_L	spare_r0c4_tielo	112.644	10.800	N	free
spare_r0c4	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c4_tiehi	112.590	11.880	N	free
spare_r0c5	inv0	INVx2_ASAP7_75t_L	spare_r0c5_inv0	139.266	9.720	N	free
spare_r0c5	inv1	INVx2_ASAP7_75t_L	spare_r0c5_inv1	139.104	11.880	N	free
spare_r0c5	buf0	BUFx4_ASAP7_75t_L	spare_r0c5_buf0	138.402	12.960	N	free
spare_r0c5	buf1	BUFx4_ASAP7_75t_L	spare_r0c5_buf1	139.212	12.960	N	free
spare_r0c5	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c5_nand0	136.674	9.720	N	free
spare_r0c5	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c5_nand1	137.322	9.720	N	free
spare_r0c5	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c5_nor0	137.970	9.720	N	free
spare_r0c5	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c5_nor1	138.618	9.720	N	free
spare_r0c5	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c5_aoi	136.890	10.800	N	free
spare_r0c5	oai	OAI22xp5_ASAP7_75t_L	spare_r0c5_oai	138.240	10.800	N	free
spare_r0c5	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c5_xnor	138.186	11.880	N	free
spare_r0c5	and	AND2x2_ASAP7_75t_L	spare_r0c5_and	138.996	10.800	N	free
spare_r0c5	or	OR2x2_ASAP7_75t_L	spare_r0c5_or	136.836	11.880	N	free
spare_r0c5	flop	SDFHx1_ASAP7_75t_L	spare_r0c5_flop	136.620	12.960	N	free
spare_r0c5	tielo	TIELOx1_ASAP7_75t_L	spare_r0c5_tielo	137.646	10.800	N	free
spare_r0c5	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c5_tiehi	137.592	11.880	N	free
spare_r0c6	inv0	INVx2_ASAP7_75t_L	spare_r0c6_inv0	164.268	9.720	N	free
spare_r0c6	inv1	INVx2_ASAP7_75t_L	spare_r0c6_inv1	164.106	11.880	N	free
spare_r0c6	buf0	BUFx4_ASAP7_75t_L	spare_r0c6_buf0	163.404	12.960	N	free
spare_r0c6	buf1	BUFx4_ASAP7_75t_L	spare_r0c6_buf1	164.214	12.960	N	free
spare_r0c6	nand0	NAND2xp5_ASAP7_75t_L	spare_r0c6_nand0	161.676	9.720	N	free
spare_r0c6	nand1	NAND2xp5_ASAP7_75t_L	spare_r0c6_nand1	162.324	9.720	N	free
spare_r0c6	nor0	NOR2xp33_ASAP7_75t_L	spare_r0c6_nor0	162.972	9.720	N	free
spare_r0c6	nor1	NOR2xp33_ASAP7_75t_L	spare_r0c6_nor1	163.620	9.720	N	free
spare_r0c6	aoi	AOI22xp5_ASAP7_75t_L	spare_r0c6_aoi	161.892	10.800	N	free
spare_r0c6	oai	OAI22xp5_ASAP7_75t_L	spare_r0c6_oai	163.242	10.800	N	free
spare_r0c6	xnor	XNOR2xp5_ASAP7_75t_L	spare_r0c6_xnor	163.188	11.880	N	free
spare_r0c6	and	AND2x2_ASAP7_75t_L	spare_r0c6_and	163.998	10.800	N	free
spare_r0c6	or	OR2x2_ASAP7_75t_L	spare_r0c6_or	161.838	11.880	N	free
spare_r0c6	flop	SDFHx1_ASAP7_75t_L	spare_r0c6_flop	161.622	12.960	N	free
spare_r0c6	tielo	TIELOx1_ASAP7_75t_L	spare_r0c6_tielo	162.648	10.800	N	free
spare_r0c6	tiehi	TIEHIx1_ASAP7_75t_L	spare_r0c6_tiehi	162.594	11.880	N	free
spare_r1c0	inv0	INVx2_ASAP7_75t_L	spare_r1c0_inv0	14.256	34.560	N	free
spare_r1c0	inv1	INVx2_ASAP7_75t_L	spare_r1c0_inv1	14.094	36.720	N	free
spare_r1c0	buf0	BUFx4_ASAP7_75t_L	spare_r1c0_buf0	13.392	37.800	N	free
spare_r1c0	buf1	BUFx4_ASAP7_75t_L	spare_r1c0_buf1	14.202	37.800	N	free
spare_r1c0	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c0_nand0	11.664	34.560	N	free
spare_r1c0	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c0_nand1	12.312	34.560	N	free
spare_r1c0	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c0_nor0	12.960	34.560	N	free
spare_r1c0	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c0_nor1	13.608	34.560	N	free
spare_r1c0	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c0_aoi	11.880	35.640	N	free
spare_r1c0	oai	OAI22xp5_ASAP7_75t_L	spare_r1c0_oai	13.230	35.640	N	free
spare_r1c0	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c0_xnor	13.176	36.720	N	free
spare_r1c0	and	AND2x2_ASAP7_75t_L	spare_r1c0_and	13.986	35.640	N	free
spare_r1c0	or	OR2x2_ASAP7_75t_L	spare_r1c0_or	11.826	36.720	N	free
spare_r1c0	flop	SDFHx1_ASAP7_75t_L	spare_r1c0_flop	11.610	37.800	N	free
spare_r1c0	tielo	TIELOx1_ASAP7_75t_L	spare_r1c0_tielo	12.636	35.640	N	free
spare_r1c0	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c0_tiehi	12.582	36.720	N	free
spare_r1c1	inv0	INVx2_ASAP7_75t_L	spare_r1c1_inv0	39.258	34.560	N	free
spare_r1c1	inv1	INVx2_ASAP7_75t_L	spare_r1c1_inv1	39.096	36.720	N	free
spare_r1c1	buf0	BUFx4_ASAP7_75t_L	spare_r1c1_buf0	38.394	37.800	N	free
spare_r1c1	buf1	BUFx4_ASAP7_75t_L	spare_r1c1_buf1	39.204	37.800	N	free
spare_r1c1	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c1_nand0	36.666	34.560	N	free
spare_r1c1	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c1_nand1	37.314	34.560	N	free
spare_r1c1	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c1_nor0	37.962	34.560	N	free
spare_r1c1	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c1_nor1	38.610	34.560	N	free
spare_r1c1	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c1_aoi	36.882	35.640	N	free
spare_r1c1	oai	OAI22xp5_ASAP7_75t_L	spare_r1c1_oai	38.232	35.640	N	free
spare_r1c1	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c1_xnor	38.178	36.720	N	free
spare_r1c1	and	AND2x2_ASAP7_75t_L	spare_r1c1_and	38.988	35.640	N	free
spare_r1c1	or	OR2x2_ASAP7_75t_L	spare_r1c1_or	36.828	36.720	N	free
spare_r1c1	flop	SDFHx1_ASAP7_75t_L	spare_r1c1_flop	36.612	37.800	N	free
spare_r1c1	tielo	TIELOx1_ASAP7_75t_L	spare_r1c1_tielo	37.638	35.640	N	free
spare_r1c1	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c1_tiehi	37.584	36.720	N	free
spare_r1c2	inv0	INVx2_ASAP7_75t_L	spare_r1c2_inv0	64.260	34.560	N	free
spare_r1c2	inv1	INVx2_ASAP7_75t_L	spare_r1c2_inv1	64.098	36.720	N	free
spare_r1c2	buf0	BUFx4_ASAP7_75t_L	spare_r1c2_buf0	63.396	37.800	N	free
spare_r1c2	buf1	BUFx4_ASAP7_75t_L	spare_r1c2_buf1	64.206	37.800	N	free
spare_r1c2	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c2_nand0	61.668	34.560	N	free
spare_r1c2	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c2_nand1	62.316	34.560	N	free
spare_r1c2	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c2_nor0	62.964	34.560	N	free
spare_r1c2	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c2_nor1	63.612	34.560	N	free
spare_r1c2	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c2_aoi	61.884	35.640	N	free
spare_r1c2	oai	OAI22xp5_ASAP7_75t_L	spare_r1c2_oai	63.234	35.640	N	free
spare_r1c2	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c2_xnor	63.180	36.720	N	free
spare_r1c2	and	AND2x2_ASAP7_75t_L	spare_r1c2_and	63.990	35.640	N	free
spare_r1c2	or	OR2x2_ASAP7_75t_L	spare_r1c2_or	61.830	36.720	N	free
spare_r1c2	flop	SDFHx1_ASAP7_75t_L	spare_r1c2_flop	61.614	37.800	N	free
spare_r1c2	tielo	TIELOx1_ASAP7_75t_L	spare_r1c2_tielo	62.640	35.640	N	free
spare_r1c2	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c2_tiehi	62.586	36.720	N	free
spare_r1c3	inv0	INVx2_ASAP7_75t_L	spare_r1c3_inv0	89.262	34.560	N	free
spare_r1c3	inv1	INVx2_ASAP7_75t_L	spare_r1c3_inv1	89.100	36.720	N	free
spare_r1c3	buf0	BUFx4_ASAP7_75t_L	spare_r1c3_buf0	88.398	37.800	N	free
spare_r1c3	buf1	BUFx4_ASAP7_75t_L	spare_r1c3_buf1	89.208	37.800	N	free
spare_r1c3	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c3_nand0	86.670	34.560	N	free
spare_r1c3	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c3_nand1	87.318	34.560	N	free
spare_r1c3	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c3_nor0	87.966	34.560	N	free
spare_r1c3	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c3_nor1	88.614	34.560	N	free
spare_r1c3	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c3_aoi	86.886	35.640	N	free
spare_r1c3	oai	OAI22xp5_ASAP7_75t_L	spare_r1c3_oai	88.236	35.640	N	free
spare_r1c3	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c3_xnor	88.182	36.720	N	free
spare_r1c3	and	AND2x2_ASAP7_75t_L	spare_r1c3_and	88.992	35.640	N	free
spare_r1c3	or	OR2x2_ASAP7_75t_L	spare_r1c3_or	86.832	36.720	N	free
spare_r1c3	flop	SDFHx1_ASAP7_75t_L	spare_r1c3_flop	86.616	37.800	N	free
spare_r1c3	tielo	TIELOx1_ASAP7_75t_L	spare_r1c3_tielo	87.642	35.640	N	free
spare_r1c3	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c3_tiehi	87.588	36.720	N	free
spare_r1c4	inv0	INVx2_ASAP7_75t_L	spare_r1c4_inv0	114.264	34.560	N	free
spare_r1c4	inv1	INVx2_ASAP7_75t_L	spare_r1c4_inv1	114.102	36.720	N	free
spare_r1c4	buf0	BUFx4_ASAP7_75t_L	spare_r1c4_buf0	113.400	37.800	N	free
spare_r1c4	buf1	BUFx4_ASAP7_75t_L	spare_r1c4_buf1	114.210	37.800	N	free
spare_r1c4	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c4_nand0	111.672	34.560	N	free
spare_r1c4	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c4_nand1	112.320	34.560	N	free
spare_r1c4	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c4_nor0	112.968	34.560	N	free
spare_r1c4	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c4_nor1	113.616	34.560	N	free
spare_r1c4	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c4_aoi	111.888	35.640	N	free
spare_r1c4	oai	OAI22xp5_ASAP7_75t_L	spare_r1c4_oai	113.238	35.640	N	free
spare_r1c4	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c4_xnor	113.184	36.720	N	free
spare_r1c4	and	AND2x2_ASAP7_75t_L	spare_r1c4_and	113.994	35.640	N	free
spare_r1c4	or	OR2x2_ASAP7_75t_L	spare_r1c4_or	111.834	36.720	N	free
spare_r1c4	flop	SDFHx1_ASAP7_75t_L	spare_r1c4_flop	111.618	37.800	N	free
spare_r1c4	tielo	TIELOx1_ASAP7_75t_L	spare_r1c4_tielo	112.644	35.640	N	free
spare_r1c4	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c4_tiehi	112.590	36.720	N	free
spare_r1c5	inv0	INVx2_ASAP7_75t_L	spare_r1c5_inv0	139.266	34.560	N	free
spare_r1c5	inv1	INVx2_ASAP7_75t_L	spare_r1c5_inv1	139.104	36.720	N	free
spare_r1c5	buf0	BUFx4_ASAP7_75t_L	spare_r1c5_buf0	138.402	37.800	N	free
spare_r1c5	buf1	BUFx4_ASAP7_75t_L	spare_r1c5_buf1	139.212	37.800	N	free
spare_r1c5	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c5_nand0	136.674	34.560	N	free
spare_r1c5	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c5_nand1	137.322	34.560	N	free
spare_r1c5	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c5_nor0	137.970	34.560	N	free
spare_r1c5	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c5_nor1	138.618	34.560	N	free
spare_r1c5	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c5_aoi	136.890	35.640	N	free
spare_r1c5	oai	OAI22xp5_ASAP7_75t_L	spare_r1c5_oai	138.240	35.640	N	free
spare_r1c5	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c5_xnor	138.186	36.720	N	free
spare_r1c5	and	AND2x2_ASAP7_75t_L	spare_r1c5_and	138.996	35.640	N	free
spare_r1c5	or	OR2x2_ASAP7_75t_L	spare_r1c5_or	136.836	36.720	N	free
spare_r1c5	flop	SDFHx1_ASAP7_75t_L	spare_r1c5_flop	136.620	37.800	N	free
spare_r1c5	tielo	TIELOx1_ASAP7_75t_L	spare_r1c5_tielo	137.646	35.640	N	free
spare_r1c5	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c5_tiehi	137.592	36.720	N	free
spare_r1c6	inv0	INVx2_ASAP7_75t_L	spare_r1c6_inv0	164.268	34.560	N	free
spare_r1c6	inv1	INVx2_ASAP7_75t_L	spare_r1c6_inv1	164.106	36.720	N	free
spare_r1c6	buf0	BUFx4_ASAP7_75t_L	spare_r1c6_buf0	163.404	37.800	N	free
spare_r1c6	buf1	BUFx4_ASAP7_75t_L	spare_r1c6_buf1	164.214	37.800	N	free
spare_r1c6	nand0	NAND2xp5_ASAP7_75t_L	spare_r1c6_nand0	161.676	34.560	N	free
spare_r1c6	nand1	NAND2xp5_ASAP7_75t_L	spare_r1c6_nand1	162.324	34.560	N	free
spare_r1c6	nor0	NOR2xp33_ASAP7_75t_L	spare_r1c6_nor0	162.972	34.560	N	free
spare_r1c6	nor1	NOR2xp33_ASAP7_75t_L	spare_r1c6_nor1	163.620	34.560	N	free
spare_r1c6	aoi	AOI22xp5_ASAP7_75t_L	spare_r1c6_aoi	161.892	35.640	N	free
spare_r1c6	oai	OAI22xp5_ASAP7_75t_L	spare_r1c6_oai	163.242	35.640	N	free
spare_r1c6	xnor	XNOR2xp5_ASAP7_75t_L	spare_r1c6_xnor	163.188	36.720	N	free
spare_r1c6	and	AND2x2_ASAP7_75t_L	spare_r1c6_and	163.998	35.640	N	free
spare_r1c6	or	OR2x2_ASAP7_75t_L	spare_r1c6_or	161.838	36.720	N	free
spare_r1c6	flop	SDFHx1_ASAP7_75t_L	spare_r1c6_flop	161.622	37.800	N	free
spare_r1c6	tielo	TIELOx1_ASAP7_75t_L	spare_r1c6_tielo	162.648	35.640	N	free
spare_r1c6	tiehi	TIEHIx1_ASAP7_75t_L	spare_r1c6_tiehi	162.594	36.720	N	free
spare_r2c0	inv0	INVx2_ASAP7_75t_L	spare_r2c0_inv0	14.256	59.670	FS	free
spare_r2c0	inv1	INVx2_ASAP7_75t_L	spare_r2c0_inv1	14.094	61.830	FS	free
spare_r2c0	buf0	BUFx4_ASAP7_75t_L	spare_r2c0_buf0	13.392	62.910	FS	free
spare_r2c0	buf1	BUFx4_ASAP7_75t_L	spare_r2c0_buf1	14.202	62.910	FS	free
spare_r2c0	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c0_nand0	11.664	59.670	FS	free
spare_r2c0	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c0_nand1	12.312	59.670	FS	free
spare_r2c0	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c0_nor0	12.960	59.670	FS	free
spare_r2c0	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c0_nor1	13.608	59.670	FS	free
spare_r2c0	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c0_aoi	11.880	60.750	FS	free
spare_r2c0	oai	OAI22xp5_ASAP7_75t_L	spare_r2c0_oai	13.230	60.750	FS	free
spare_r2c0	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c0_xnor	13.176	61.830	FS	free
spare_r2c0	and	AND2x2_ASAP7_75t_L	spare_r2c0_and	13.986	60.750	FS	free
spare_r2c0	or	OR2x2_ASAP7_75t_L	spare_r2c0_or	11.826	61.830	FS	free
spare_r2c0	flop	SDFHx1_ASAP7_75t_L	spare_r2c0_flop	11.610	62.910	FS	free
spare_r2c0	tielo	TIELOx1_ASAP7_75t_L	spare_r2c0_tielo	12.636	60.750	FS	free
spare_r2c0	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c0_tiehi	12.582	61.830	FS	free
spare_r2c1	inv0	INVx2_ASAP7_75t_L	spare_r2c1_inv0	39.258	59.670	FS	free
spare_r2c1	inv1	INVx2_ASAP7_75t_L	spare_r2c1_inv1	39.096	61.830	FS	free
spare_r2c1	buf0	BUFx4_ASAP7_75t_L	spare_r2c1_buf0	38.394	62.910	FS	free
spare_r2c1	buf1	BUFx4_ASAP7_75t_L	spare_r2c1_buf1	39.204	62.910	FS	free
spare_r2c1	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c1_nand0	36.666	59.670	FS	free
spare_r2c1	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c1_nand1	37.314	59.670	FS	free
spare_r2c1	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c1_nor0	37.962	59.670	FS	free
spare_r2c1	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c1_nor1	38.610	59.670	FS	free
spare_r2c1	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c1_aoi	36.882	60.750	FS	free
spare_r2c1	oai	OAI22xp5_ASAP7_75t_L	spare_r2c1_oai	38.232	60.750	FS	free
spare_r2c1	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c1_xnor	38.178	61.830	FS	free
spare_r2c1	and	AND2x2_ASAP7_75t_L	spare_r2c1_and	38.988	60.750	FS	free
spare_r2c1	or	OR2x2_ASAP7_75t_L	spare_r2c1_or	36.828	61.830	FS	free
spare_r2c1	flop	SDFHx1_ASAP7_75t_L	spare_r2c1_flop	36.612	62.910	FS	free
spare_r2c1	tielo	TIELOx1_ASAP7_75t_L	spare_r2c1_tielo	37.638	60.750	FS	free
spare_r2c1	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c1_tiehi	37.584	61.830	FS	free
spare_r2c2	inv0	INVx2_ASAP7_75t_L	spare_r2c2_inv0	64.260	59.670	FS	free
spare_r2c2	inv1	INVx2_ASAP7_75t_L	spare_r2c2_inv1	64.098	61.830	FS	free
spare_r2c2	buf0	BUFx4_ASAP7_75t_L	spare_r2c2_buf0	63.396	62.910	FS	free
spare_r2c2	buf1	BUFx4_ASAP7_75t_L	spare_r2c2_buf1	64.206	62.910	FS	free
spare_r2c2	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c2_nand0	61.668	59.670	FS	free
spare_r2c2	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c2_nand1	62.316	59.670	FS	free
spare_r2c2	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c2_nor0	62.964	59.670	FS	free
spare_r2c2	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c2_nor1	63.612	59.670	FS	free
spare_r2c2	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c2_aoi	61.884	60.750	FS	free
spare_r2c2	oai	OAI22xp5_ASAP7_75t_L	spare_r2c2_oai	63.234	60.750	FS	free
spare_r2c2	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c2_xnor	63.180	61.830	FS	free
spare_r2c2	and	AND2x2_ASAP7_75t_L	spare_r2c2_and	63.990	60.750	FS	free
spare_r2c2	or	OR2x2_ASAP7_75t_L	spare_r2c2_or	61.830	61.830	FS	free
spare_r2c2	flop	SDFHx1_ASAP7_75t_L	spare_r2c2_flop	61.614	62.910	FS	free
spare_r2c2	tielo	TIELOx1_ASAP7_75t_L	spare_r2c2_tielo	62.640	60.750	FS	free
spare_r2c2	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c2_tiehi	62.586	61.830	FS	free
spare_r2c3	inv0	INVx2_ASAP7_75t_L	spare_r2c3_inv0	89.262	59.670	FS	free
spare_r2c3	inv1	INVx2_ASAP7_75t_L	spare_r2c3_inv1	89.100	61.830	FS	free
spare_r2c3	buf0	BUFx4_ASAP7_75t_L	spare_r2c3_buf0	88.398	62.910	FS	free
spare_r2c3	buf1	BUFx4_ASAP7_75t_L	spare_r2c3_buf1	89.208	62.910	FS	free
spare_r2c3	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c3_nand0	86.670	59.670	FS	free
spare_r2c3	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c3_nand1	87.318	59.670	FS	free
spare_r2c3	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c3_nor0	87.966	59.670	FS	free
spare_r2c3	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c3_nor1	88.614	59.670	FS	free
spare_r2c3	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c3_aoi	86.886	60.750	FS	free
spare_r2c3	oai	OAI22xp5_ASAP7_75t_L	spare_r2c3_oai	88.236	60.750	FS	free
spare_r2c3	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c3_xnor	88.182	61.830	FS	free
spare_r2c3	and	AND2x2_ASAP7_75t_L	spare_r2c3_and	88.992	60.750	FS	free
spare_r2c3	or	OR2x2_ASAP7_75t_L	spare_r2c3_or	86.832	61.830	FS	free
spare_r2c3	flop	SDFHx1_ASAP7_75t_L	spare_r2c3_flop	86.616	62.910	FS	free
spare_r2c3	tielo	TIELOx1_ASAP7_75t_L	spare_r2c3_tielo	87.642	60.750	FS	free
spare_r2c3	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c3_tiehi	87.588	61.830	FS	free
spare_r2c4	inv0	INVx2_ASAP7_75t_L	spare_r2c4_inv0	114.264	59.670	FS	free
spare_r2c4	inv1	INVx2_ASAP7_75t_L	spare_r2c4_inv1	114.102	61.830	FS	free
spare_r2c4	buf0	BUFx4_ASAP7_75t_L	spare_r2c4_buf0	113.400	62.910	FS	free
spare_r2c4	buf1	BUFx4_ASAP7_75t_L	spare_r2c4_buf1	114.210	62.910	FS	free
spare_r2c4	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c4_nand0	111.672	59.670	FS	free
spare_r2c4	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c4_nand1	112.320	59.670	FS	free
spare_r2c4	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c4_nor0	112.968	59.670	FS	free
spare_r2c4	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c4_nor1	113.616	59.670	FS	free
spare_r2c4	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c4_aoi	111.888	60.750	FS	free
spare_r2c4	oai	OAI22xp5_ASAP7_75t_L	spare_r2c4_oai	113.238	60.750	FS	free
spare_r2c4	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c4_xnor	113.184	61.830	FS	free
spare_r2c4	and	AND2x2_ASAP7_75t_L	spare_r2c4_and	113.994	60.750	FS	free
spare_r2c4	or	OR2x2_ASAP7_75t_L	spare_r2c4_or	111.834	61.830	FS	free
spare_r2c4	flop	SDFHx1_ASAP7_75t_L	spare_r2c4_flop	111.618	62.910	FS	free
spare_r2c4	tielo	TIELOx1_ASAP7_75t_L	spare_r2c4_tielo	112.644	60.750	FS	free
spare_r2c4	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c4_tiehi	112.590	61.830	FS	free
spare_r2c5	inv0	INVx2_ASAP7_75t_L	spare_r2c5_inv0	139.266	59.670	FS	free
spare_r2c5	inv1	INVx2_ASAP7_75t_L	spare_r2c5_inv1	139.104	61.830	FS	free
spare_r2c5	buf0	BUFx4_ASAP7_75t_L	spare_r2c5_buf0	138.402	62.910	FS	free
spare_r2c5	buf1	BUFx4_ASAP7_75t_L	spare_r2c5_buf1	139.212	62.910	FS	free
spare_r2c5	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c5_nand0	136.674	59.670	FS	free
spare_r2c5	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c5_nand1	137.322	59.670	FS	free
spare_r2c5	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c5_nor0	137.970	59.670	FS	free
spare_r2c5	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c5_nor1	138.618	59.670	FS	free
spare_r2c5	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c5_aoi	136.890	60.750	FS	free
spare_r2c5	oai	OAI22xp5_ASAP7_75t_L	spare_r2c5_oai	138.240	60.750	FS	free
spare_r2c5	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c5_xnor	138.186	61.830	FS	free
spare_r2c5	and	AND2x2_ASAP7_75t_L	spare_r2c5_and	138.996	60.750	FS	free
spare_r2c5	or	OR2x2_ASAP7_75t_L	spare_r2c5_or	136.836	61.830	FS	free
spare_r2c5	flop	SDFHx1_ASAP7_75t_L	spare_r2c5_flop	136.620	62.910	FS	free
spare_r2c5	tielo	TIELOx1_ASAP7_75t_L	spare_r2c5_tielo	137.646	60.750	FS	free
spare_r2c5	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c5_tiehi	137.592	61.830	FS	free
spare_r2c6	inv0	INVx2_ASAP7_75t_L	spare_r2c6_inv0	164.268	59.670	FS	free
spare_r2c6	inv1	INVx2_ASAP7_75t_L	spare_r2c6_inv1	164.106	61.830	FS	free
spare_r2c6	buf0	BUFx4_ASAP7_75t_L	spare_r2c6_buf0	163.404	62.910	FS	free
spare_r2c6	buf1	BUFx4_ASAP7_75t_L	spare_r2c6_buf1	164.214	62.910	FS	free
spare_r2c6	nand0	NAND2xp5_ASAP7_75t_L	spare_r2c6_nand0	161.676	59.670	FS	free
spare_r2c6	nand1	NAND2xp5_ASAP7_75t_L	spare_r2c6_nand1	162.324	59.670	FS	free
spare_r2c6	nor0	NOR2xp33_ASAP7_75t_L	spare_r2c6_nor0	162.972	59.670	FS	free
spare_r2c6	nor1	NOR2xp33_ASAP7_75t_L	spare_r2c6_nor1	163.620	59.670	FS	free
spare_r2c6	aoi	AOI22xp5_ASAP7_75t_L	spare_r2c6_aoi	161.892	60.750	FS	free
spare_r2c6	oai	OAI22xp5_ASAP7_75t_L	spare_r2c6_oai	163.242	60.750	FS	free
spare_r2c6	xnor	XNOR2xp5_ASAP7_75t_L	spare_r2c6_xnor	163.188	61.830	FS	free
spare_r2c6	and	AND2x2_ASAP7_75t_L	spare_r2c6_and	163.998	60.750	FS	free
spare_r2c6	or	OR2x2_ASAP7_75t_L	spare_r2c6_or	161.838	61.830	FS	free
spare_r2c6	flop	SDFHx1_ASAP7_75t_L	spare_r2c6_flop	161.622	62.910	FS	free
spare_r2c6	tielo	TIELOx1_ASAP7_75t_L	spare_r2c6_tielo	162.648	60.750	FS	free
spare_r2c6	tiehi	TIEHIx1_ASAP7_75t_L	spare_r2c6_tiehi	162.594	61.830	FS	free
spare_r3c0	inv0	INVx2_ASAP7_75t_L	spare_r3c0_inv0	14.256	84.780	N	free
spare_r3c0	inv1	INVx2_ASAP7_75t_L	spare_r3c0_inv1	14.094	86.940	N	free
spare_r3c0	buf0	BUFx4_ASAP7_75t_L	spare_r3c0_buf0	13.392	88.020	N	free
spare_r3c0	buf1	BUFx4_ASAP7_75t_L	spare_r3c0_buf1	14.202	88.020	N	free
spare_r3c0	nand0	NAND2xp5_ASAP7_75t_L	spare_r3c0_nand0	11.664	84.780	N	free
spare_r3c0	nand1	NAND2xp5_ASAP7_75t_L	spare_r3c0_nand1	12.312	84.780	N	free
spare_r3c0	nor0	NOR2xp33_ASAP7_75t_L	spare_r3c0_nor0	12.960	84.780	N	free
spare_r3c0	nor1	NOR2xp33_ASAP7_75t_L	spare_r3c0_nor1	13.608	84.780	N	free
spare_r3c0	aoi	AOI22xp5_ASAP7_75t_L	spare_r3c0_aoi	11.880	85.860	N	free
spare_r3c0	oai	OAI22xp5_ASAP7_75t_L	spare_r3c0_oai	13.230	85.860	N	free
spare_r3c0	xnor	XNOR2xp5_ASAP7_75t_L	spare_r3c0_xnor	13.176	86.940	N	free
spare_r3c0	and	AND2x2_ASAP7_75t_L	spare_r3c0_and	13.986	85.860	N	free
spare_r3c0	or	OR2x2_ASAP7_75t_L	spare_r3c0_or	11.826	86.940	N	free
spare_r3c0	flop	SDFHx1_ASAP7_75t_L	spare_r3c0_flop	11.610	88.020	N	free
spare_r3c0	tielo	TIELOx1_ASAP7_75t_L	spare_r3c0_tielo	12.636	85.860	N	free
spare_r3c0	tiehi	TIEHIx1_ASAP7_75t_L	spare_r3c0_tiehi	12.582	86.940	N	free
spare_r3c1	inv0	INVx2_ASAP7_75t_L	spare_r3c1_inv0	28.242	84.510	FS	free
spare_r3c1	inv1	INVx2_ASAP7_75t_L	spare_r3c1_inv1	28.080	86.670	FS	free
spare_r3c1	buf0	BUFx4_ASAP7_75t_L	spare_r3c1_buf0	27.378	87.750	FS	free
spare_r3c1	buf1	BUFx4_ASAP7_75t_L	spare_r3c1_buf1	28.188	87.750	FS	free
spare_r3c1	nand0	NAND2xp5_ASAP7_75t_L	spare_r3c1_nand0	25.650	84.510	FS	free
spare_r3c1	nand1	NAND2xp5_ASAP7_75t_L	spare_r3c1_nand1	26.298	84.510	FS	free
spare_r3c1	nor0	NOR2xp33_ASAP7_75t_L	spare_r3c1_nor0	26.946	84.510	FS	free
spare_r3c1	nor1	NOR2xp33_ASAP7_75t_L	spare_r3c1_nor1	27.594	84.510	FS	free
spare_r3c1	aoi	AOI22xp5_ASAP7_75t_L	spare_r3c1_aoi	25.866	85.590	FS	free
spare_r3c1	oai	OAI22xp5_ASAP7_75t_L	spare_r3c1_oai	27.216	85.590	FS	free
spare_r3c1	xnor	XNOR2xp5_ASAP7_75t_L	spare_r3c1_xnor	27.162	86.670	FS	free
spare_r3c1	and	AND2x2_ASAP7_75t_L	spare_r3c1_and	27.972	85.590	FS	free
spare_r3c1	or	OR2x2_ASAP7_75t_L	spare_r3c1_or	25.812	86.670	FS	free
spare_r3c1	flop	SDFHx1_ASAP7_75t_L	spare_r3c1_flop	25.596	87.750	FS	free
spare_r3c1	tielo	TIELOx1_ASAP7_75t_L	spare_r3c1_tielo	26.622	85.590	FS	free
spare_r3c1	tiehi	TIEHIx1_ASAP7_75t_L	spare_r3c1_tiehi	26.568	86.670	FS	free
spare_r3c5	inv0	INVx2_ASAP7_75t_L	spare_r3c5_inv0	143.748	84.780	N	free
spare_r3c5	inv1	INVx2_ASAP7_75t_L	spare_r3c5_inv1	143.586	86.940	N	free
spare_r3c5	buf0	BUFx4_ASAP7_75t_L	spare_r3c5_buf0	142.884	88.020	N	free
spare_r3c5	buf1	BUFx4_ASAP7_75t_L	spare_r3c5_buf1	143.694	88.020	N	free
spare_r3c5	nand0	NAND2xp5_ASAP7_75t_L	spare_r3c5_nand0	141.156	84.780	N	free
spare_r3c5	nand1	NAND2xp5_ASAP7_75t_L	spare_r3c5_nand1	141.804	84.780	N	free
spare_r3c5	nor0	NOR2xp33_ASAP7_75t_L	spare_r3c5_nor0	142.452	84.780	N	free
spare_r3c5	nor1	NOR2xp33_ASAP7_75t_L	spare_r3c5_nor1	143.100	84.780	N	free
spare_r3c5	aoi	AOI22xp5_ASAP7_75t_L	spare_r3c5_aoi	141.372	85.860	N	free
spare_r3c5	oai	OAI22xp5_ASAP7_75t_L	spare_r3c5_oai	142.722	85.860	N	free
spare_r3c5	xnor	XNOR2xp5_ASAP7_75t_L	spare_r3c5_xnor	142.668	86.940	N	free
spare_r3c5	and	AND2x2_ASAP7_75t_L	spare_r3c5_and	143.478	85.860	N	free
spare_r3c5	or	OR2x2_ASAP7_75t_L	spare_r3c5_or	141.318	86.940	N	free
spare_r3c5	flop	SDFHx1_ASAP7_75t_L	spare_r3c5_flop	141.102	88.020	N	free
spare_r3c5	tielo	TIELOx1_ASAP7_75t_L	spare_r3c5_tielo	142.128	85.860	N	free
spare_r3c5	tiehi	TIEHIx1_ASAP7_75t_L	spare_r3c5_tiehi	142.074	86.940	N	free
spare_r3c6	inv0	INVx2_ASAP7_75t_L	spare_r3c6_inv0	164.268	84.780	N	free
spare_r3c6	inv1	INVx2_ASAP7_75t_L	spare_r3c6_inv1	164.106	86.940	N	free
spare_r3c6	buf0	BUFx4_ASAP7_75t_L	spare_r3c6_buf0	163.404	88.020	N	free
spare_r3c6	buf1	BUFx4_ASAP7_75t_L	spare_r3c6_buf1	164.214	88.020	N	free
spare_r3c6	nand0	NAND2xp5_ASAP7_75t_L	spare_r3c6_nand0	161.676	84.780	N	free
spare_r3c6	nand1	NAND2xp5_ASAP7_75t_L	spare_r3c6_nand1	162.324	84.780	N	free
spare_r3c6	nor0	NOR2xp33_ASAP7_75t_L	spare_r3c6_nor0	162.972	84.780	N	free
spare_r3c6	nor1	NOR2xp33_ASAP7_75t_L	spare_r3c6_nor1	163.620	84.780	N	free
spare_r3c6	aoi	AOI22xp5_ASAP7_75t_L	spare_r3c6_aoi	161.892	85.860	N	free
spare_r3c6	oai	OAI22xp5_ASAP7_75t_L	spare_r3c6_oai	163.242	85.860	N	free
spare_r3c6	xnor	XNOR2xp5_ASAP7_75t_L	spare_r3c6_xnor	163.188	86.940	N	free
spare_r3c6	and	AND2x2_ASAP7_75t_L	spare_r3c6_and	163.998	85.860	N	free
spare_r3c6	or	OR2x2_ASAP7_75t_L	spare_r3c6_or	161.838	86.940	N	free
spare_r3c6	flop	SDFHx1_ASAP7_75t_L	spare_r3c6_flop	161.622	88.020	N	free
spare_r3c6	tielo	TIELOx1_ASAP7_75t_L	spare_r3c6_tielo	162.648	85.860	N	free
spare_r3c6	tiehi	TIEHIx1_ASAP7_75t_L	spare_r3c6_tiehi	162.594	86.940	N	free
spare_r4c0	inv0	INVx2_ASAP7_75t_L	spare_r4c0_inv0	11.286	109.620	N	free
spare_r4c0	inv1	INVx2_ASAP7_75t_L	spare_r4c0_inv1	11.124	111.780	N	free
spare_r4c0	buf0	BUFx4_ASAP7_75t_L	spare_r4c0_buf0	10.368	112.860	N	free
spare_r4c0	buf1	BUFx4_ASAP7_75t_L	spare_r4c0_buf1	11.178	112.860	N	free
spare_r4c0	nand0	NAND2xp5_ASAP7_75t_L	spare_r4c0_nand0	8.694	109.620	N	free
spare_r4c0	nand1	NAND2xp5_ASAP7_75t_L	spare_r4c0_nand1	9.342	109.620	N	free
spare_r4c0	nor0	NOR2xp33_ASAP7_75t_L	spare_r4c0_nor0	9.990	109.620	N	free
spare_r4c0	nor1	NOR2xp33_ASAP7_75t_L	spare_r4c0_nor1	10.638	109.620	N	free
spare_r4c0	aoi	AOI22xp5_ASAP7_75t_L	spare_r4c0_aoi	8.856	110.700	N	free
spare_r4c0	oai	OAI22xp5_ASAP7_75t_L	spare_r4c0_oai	10.206	110.700	N	free
spare_r4c0	xnor	XNOR2xp5_ASAP7_75t_L	spare_r4c0_xnor	10.206	111.780	N	free
spare_r4c0	and	AND2x2_ASAP7_75t_L	spare_r4c0_and	10.962	110.700	N	free
spare_r4c0	or	OR2x2_ASAP7_75t_L	spare_r4c0_or	8.856	111.780	N	free
spare_r4c0	flop	SDFHx1_ASAP7_75t_L	spare_r4c0_flop	8.586	112.860	N	free
spare_r4c0	tielo	TIELOx1_ASAP7_75t_L	spare_r4c0_tielo	9.612	110.700	N	free
spare_r4c0	tiehi	TIEHIx1_ASAP7_75t_L	spare_r4c0_tiehi	9.612	111.780	N	free
spare_r4c5	inv0	INVx2_ASAP7_75t_L	spare_r4c5_inv0	143.748	109.620	N	free
spare_r4c5	inv1	INVx2_ASAP7_75t_L	spare_r4c5_inv1	143.586	111.780	N	free
spare_r4c5	buf0	BUFx4_ASAP7_75t_L	spare_r4c5_buf0	142.884	112.860	N	free
spare_r4c5	buf1	BUFx4_ASAP7_75t_L	spare_r4c5_buf1	143.694	112.860	N	free
spare_r4c5	nand0	NAND2xp5_ASAP7_75t_L	spare_r4c5_nand0	141.156	109.620	N	free
spare_r4c5	nand1	NAND2xp5_ASAP7_75t_L	spare_r4c5_nand1	141.804	109.620	N	free
spare_r4c5	nor0	NOR2xp33_ASAP7_75t_L	spare_r4c5_nor0	142.452	109.620	N	free
spare_r4c5	nor1	NOR2xp33_ASAP7_75t_L	spare_r4c5_nor1	143.100	109.620	N	free
spare_r4c5	aoi	AOI22xp5_ASAP7_75t_L	spare_r4c5_aoi	141.372	110.700	N	free
spare_r4c5	oai	OAI22xp5_ASAP7_75t_L	spare_r4c5_oai	142.722	110.700	N	free
spare_r4c5	xnor	XNOR2xp5_ASAP7_75t_L	spare_r4c5_xnor	142.668	111.780	N	free
spare_r4c5	and	AND2x2_ASAP7_75t_L	spare_r4c5_and	143.478	110.700	N	free
spare_r4c5	or	OR2x2_ASAP7_75t_L	spare_r4c5_or	141.318	111.780	N	free
spare_r4c5	flop	SDFHx1_ASAP7_75t_L	spare_r4c5_flop	141.102	112.860	N	free
spare_r4c5	tielo	TIELOx1_ASAP7_75t_L	spare_r4c5_tielo	142.128	110.700	N	free
spare_r4c5	tiehi	TIEHIx1_ASAP7_75t_L	spare_r4c5_tiehi	142.074	111.780	N	free
spare_r4c6	inv0	INVx2_ASAP7_75t_L	spare_r4c6_inv0	164.268	109.620	N	free
spare_r4c6	inv1	INVx2_ASAP7_75t_L	spare_r4c6_inv1	164.106	111.780	N	free
spare_r4c6	buf0	BUFx4_ASAP7_75t_L	spare_r4c6_buf0	163.404	112.860	N	free
spare_r4c6	buf1	BUFx4_ASAP7_75t_L	spare_r4c6_buf1	164.214	112.860	N	free
spare_r4c6	nand0	NAND2xp5_ASAP7_75t_L	spare_r4c6_nand0	161.676	109.620	N	free
spare_r4c6	nand1	NAND2xp5_ASAP7_75t_L	spare_r4c6_nand1	162.324	109.620	N	free
spare_r4c6	nor0	NOR2xp33_ASAP7_75t_L	spare_r4c6_nor0	162.972	109.620	N	free
spare_r4c6	nor1	NOR2xp33_ASAP7_75t_L	spare_r4c6_nor1	163.620	109.620	N	free
spare_r4c6	aoi	AOI22xp5_ASAP7_75t_L	spare_r4c6_aoi	161.892	110.700	N	free
spare_r4c6	oai	OAI22xp5_ASAP7_75t_L	spare_r4c6_oai	163.242	110.700	N	free
spare_r4c6	xnor	XNOR2xp5_ASAP7_75t_L	spare_r4c6_xnor	163.188	111.780	N	free
spare_r4c6	and	AND2x2_ASAP7_75t_L	spare_r4c6_and	163.998	110.700	N	free
spare_r4c6	or	OR2x2_ASAP7_75t_L	spare_r4c6_or	161.838	111.780	N	free
spare_r4c6	flop	SDFHx1_ASAP7_75t_L	spare_r4c6_flop	161.622	112.860	N	free
spare_r4c6	tielo	TIELOx1_ASAP7_75t_L	spare_r4c6_tielo	162.648	110.700	N	free
spare_r4c6	tiehi	TIEHIx1_ASAP7_75t_L	spare_r4c6_tiehi	162.594	111.780	N	free
spare_builder	inv0	INVx2_ASAP7_75t_L	spare_builder_inv0	66.528	54.270	FS	free
spare_builder	inv1	INVx2_ASAP7_75t_L	spare_builder_inv1	66.366	56.430	FS	free
spare_builder	buf0	BUFx4_ASAP7_75t_L	spare_builder_buf0	65.610	57.510	FS	free
spare_builder	buf1	BUFx4_ASAP7_75t_L	spare_builder_buf1	66.420	57.510	FS	free
spare_builder	nand0	NAND2xp5_ASAP7_75t_L	spare_builder_nand0	63.936	54.270	FS	free
spare_builder	nand1	NAND2xp5_ASAP7_75t_L	spare_builder_nand1	64.584	54.270	FS	free
spare_builder	nor0	NOR2xp33_ASAP7_75t_L	spare_builder_nor0	65.232	54.270	FS	free
spare_builder	nor1	NOR2xp33_ASAP7_75t_L	spare_builder_nor1	65.880	54.270	FS	free
spare_builder	aoi	AOI22xp5_ASAP7_75t_L	spare_builder_aoi	64.098	55.350	FS	free
spare_builder	oai	OAI22xp5_ASAP7_75t_L	spare_builder_oai	65.448	55.350	FS	free
spare_builder	xnor	XNOR2xp5_ASAP7_75t_L	spare_builder_xnor	65.448	56.430	FS	free
spare_builder	and	AND2x2_ASAP7_75t_L	spare_builder_and	66.204	55.350	FS	free
spare_builder	or	OR2x2_ASAP7_75t_L	spare_builder_or	64.098	56.430	FS	free
spare_builder	flop	SDFHx1_ASAP7_75t_L	spare_builder_flop	63.828	57.510	FS	free
spare_builder	tielo	TIELOx1_ASAP7_75t_L	spare_builder_tielo	64.854	55.350	FS	free
spare_builder	tiehi	TIEHIx1_ASAP7_75t_L	spare_builder_tiehi	64.854	56.430	FS	free
spare_output	inv0	INVx2_ASAP7_75t_L	spare_output_inv0	141.102	39.150	FS	free
spare_output	inv1	INVx2_ASAP7_75t_L	spare_output_inv1	140.940	41.310	FS	free
spare_output	buf0	BUFx4_ASAP7_75t_L	spare_output_buf0	140.184	42.390	FS	free
spare_output	buf1	BUFx4_ASAP7_75t_L	spare_output_buf1	140.994	42.390	FS	free
spare_output	nand0	NAND2xp5_ASAP7_75t_L	spare_output_nand0	138.510	39.150	FS	free
spare_output	nand1	NAND2xp5_ASAP7_75t_L	spare_output_nand1	139.158	39.150	FS	free
spare_output	nor0	NOR2xp33_ASAP7_75t_L	spare_output_nor0	139.806	39.150	FS	free
spare_output	nor1	NOR2xp33_ASAP7_75t_L	spare_output_nor1	140.454	39.150	FS	free
spare_output	aoi	AOI22xp5_ASAP7_75t_L	spare_output_aoi	138.672	40.230	FS	free
spare_output	oai	OAI22xp5_ASAP7_75t_L	spare_output_oai	140.022	40.230	FS	free
spare_output	xnor	XNOR2xp5_ASAP7_75t_L	spare_output_xnor	140.022	41.310	FS	free
spare_output	and	AND2x2_ASAP7_75t_L	spare_output_and	140.778	40.230	FS	free
spare_output	or	OR2x2_ASAP7_75t_L	spare_output_or	138.672	41.310	FS	free
spare_output	flop	SDFHx1_ASAP7_75t_L	spare_output_flop	138.402	42.390	FS	free
spare_output	tielo	TIELOx1_ASAP7_75t_L	spare_output_tielo	139.428	40.230	FS	free
spare_output	tiehi	TIEHIx1_ASAP7_75t_L	spare_output_tiehi	139.428	41.310	FS	free
spare_regport	inv0	INVx2_ASAP7_75t_L	spare_regport_inv0	157.140	99.090	FS	free
spare_regport	inv1	INVx2_ASAP7_75t_L	spare_regport_inv1	156.978	101.250	FS	free
spare_regport	buf0	BUFx4_ASAP7_75t_L	spare_regport_buf0	156.222	102.330	FS	free
spare_regport	buf1	BUFx4_ASAP7_75t_L	spare_regport_buf1	157.032	102.330	FS	free
spare_regport	nand0	NAND2xp5_ASAP7_75t_L	spare_regport_nand0	154.548	99.090	FS	free
spare_regport	nand1	NAND2xp5_ASAP7_75t_L	spare_regport_nand1	155.196	99.090	FS	free
spare_regport	nor0	NOR2xp33_ASAP7_75t_L	spare_regport_nor0	155.844	99.090	FS	free
spare_regport	nor1	NOR2xp33_ASAP7_75t_L	spare_regport_nor1	156.492	99.090	FS	free
spare_regport	aoi	AOI22xp5_ASAP7_75t_L	spare_regport_aoi	154.710	100.170	FS	free
spare_regport	oai	OAI22xp5_ASAP7_75t_L	spare_regport_oai	156.060	100.170	FS	free
spare_regport	xnor	XNOR2xp5_ASAP7_75t_L	spare_regport_xnor	156.060	101.250	FS	free
spare_regport	and	AND2x2_ASAP7_75t_L	spare_regport_and	156.816	100.170	FS	free
spare_regport	or	OR2x2_ASAP7_75t_L	spare_regport_or	154.710	101.250	FS	free
spare_regport	flop	SDFHx1_ASAP7_75t_L	spare_regport_flop	154.440	102.330	FS	free
spare_regport	tielo	TIELOx1_ASAP7_75t_L	spare_regport_tielo	155.466	100.170	FS	free
spare_regport	tiehi	TIEHIx1_ASAP7_75t_L	spare_regport_tiehi	155.466	101.250	FS	free
spare_walker	inv0	INVx2_ASAP7_75t_L	spare_walker_inv0	68.364	68.580	N	free
spare_walker	inv1	INVx2_ASAP7_75t_L	spare_walker_inv1	68.202	70.740	N	free
spare_walker	buf0	BUFx4_ASAP7_75t_L	spare_walker_buf0	67.446	71.820	N	free
spare_walker	buf1	BUFx4_ASAP7_75t_L	spare_walker_buf1	68.256	71.820	N	free
spare_walker	nand0	NAND2xp5_ASAP7_75t_L	spare_walker_nand0	65.772	68.580	N	free
spare_walker	nand1	NAND2xp5_ASAP7_75t_L	spare_walker_nand1	66.420	68.580	N	free
spare_walker	nor0	NOR2xp33_ASAP7_75t_L	spare_walker_nor0	67.068	68.580	N	free
spare_walker	nor1	NOR2xp33_ASAP7_75t_L	spare_walker_nor1	67.716	68.580	N	free
spare_walker	aoi	AOI22xp5_ASAP7_75t_L	spare_walker_aoi	65.934	69.660	N	free
spare_walker	oai	OAI22xp5_ASAP7_75t_L	spare_walker_oai	67.284	69.660	N	free
spare_walker	xnor	XNOR2xp5_ASAP7_75t_L	spare_walker_xnor	67.284	70.740	N	free
spare_walker	and	AND2x2_ASAP7_75t_L	spare_walker_and	68.040	69.660	N	free
spare_walker	or	OR2x2_ASAP7_75t_L	spare_walker_or	65.934	70.740	N	free
spare_walker	flop	SDFHx1_ASAP7_75t_L	spare_walker_flop	65.664	71.820	N	free
spare_walker	tielo	TIELOx1_ASAP7_75t_L	spare_walker_tielo	66.690	69.660	N	free
spare_walker	tiehi	TIEHIx1_ASAP7_75t_L	spare_walker_tiehi	66.690	70.740	N	free
