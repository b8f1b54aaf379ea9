# Spare cells left after the dispatch-held change, written by eco/dispatch_held.tcl: instance, cell, x and y in um
spare_0_0_tie	TIELOx1_ASAP7_75t_R	14.472	14.310
spare_0_0_0	NAND2x1_ASAP7_75t_R	14.148	14.580
spare_0_0_1	NOR2x1_ASAP7_75t_R	14.310	14.850
spare_0_0_2	INVx1_ASAP7_75t_R	14.634	14.850
spare_0_0_3	INVx1_ASAP7_75t_R	14.472	14.580
spare_0_0_4	AO21x1_ASAP7_75t_R	14.634	15.120
spare_0_0_5	AO22x1_ASAP7_75t_R	14.634	14.310
spare_0_0_6	SDFHx1_ASAP7_75t_R	14.796	14.850
spare_0_1_tie	TIELOx1_ASAP7_75t_R	14.472	40.500
spare_0_1_0	NAND2x1_ASAP7_75t_R	13.824	39.150
spare_0_1_1	NOR2x1_ASAP7_75t_R	15.552	39.420
spare_0_1_2	INVx1_ASAP7_75t_R	14.148	39.150
spare_0_1_3	INVx1_ASAP7_75t_R	14.148	40.500
spare_0_1_4	AO21x1_ASAP7_75t_R	13.824	40.500
spare_0_1_5	AO22x1_ASAP7_75t_R	15.876	39.420
spare_0_1_6	SDFHx1_ASAP7_75t_R	16.038	39.690
spare_0_2_tie	TIELOx1_ASAP7_75t_R	14.688	65.070
spare_0_2_0	NAND2x1_ASAP7_75t_R	15.336	64.260
spare_0_2_1	NOR2x1_ASAP7_75t_R	15.876	64.530
spare_0_2_2	INVx1_ASAP7_75t_R	14.580	65.340
spare_0_2_3	INVx1_ASAP7_75t_R	15.714	64.530
spare_0_2_4	AO21x1_ASAP7_75t_R	15.012	63.450
spare_0_2_5	AO22x1_ASAP7_75t_R	15.660	64.260
spare_0_2_6	SDFHx1_ASAP7_75t_R	13.932	62.910
spare_0_3_tie	TIELOx1_ASAP7_75t_R	14.364	89.910
spare_0_3_0	NAND2x1_ASAP7_75t_R	14.202	89.370
spare_0_3_1	NOR2x1_ASAP7_75t_R	15.498	89.910
spare_0_3_2	INVx1_ASAP7_75t_R	14.526	89.370
spare_0_3_3	INVx1_ASAP7_75t_R	14.202	90.180
spare_0_3_4	AO21x1_ASAP7_75t_R	15.174	89.910
spare_0_3_5	AO22x1_ASAP7_75t_R	14.526	89.910
spare_0_3_6	SDFHx1_ASAP7_75t_R	15.822	90.180
spare_0_4_tie	TIELOx1_ASAP7_75t_R	14.580	114.210
spare_0_4_0	NAND2x1_ASAP7_75t_R	14.634	115.020
spare_0_4_1	NOR2x1_ASAP7_75t_R	14.796	114.750
spare_0_4_2	INVx1_ASAP7_75t_R	14.418	114.210
spare_0_4_3	INVx1_ASAP7_75t_R	14.094	114.480
spare_0_4_4	AO21x1_ASAP7_75t_R	14.958	115.020
spare_0_4_5	AO22x1_ASAP7_75t_R	14.634	114.480
spare_0_4_6	SDFHx1_ASAP7_75t_R	15.120	114.750
spare_1_0_tie	TIELOx1_ASAP7_75t_R	39.636	14.580
spare_1_0_0	NAND2x1_ASAP7_75t_R	39.312	14.580
spare_1_0_1	NOR2x1_ASAP7_75t_R	39.744	14.310
spare_1_0_2	INVx1_ASAP7_75t_R	39.636	15.120
spare_1_0_3	INVx1_ASAP7_75t_R	39.636	14.850
spare_1_0_4	AO21x1_ASAP7_75t_R	39.312	14.850
spare_1_0_5	AO22x1_ASAP7_75t_R	39.798	14.580
spare_1_0_6	SDFHx1_ASAP7_75t_R	39.798	14.850
spare_1_1_tie	TIELOx1_ASAP7_75t_R	39.096	39.690
spare_1_1_0	NAND2x1_ASAP7_75t_R	39.474	39.960
spare_1_1_1	NOR2x1_ASAP7_75t_R	40.068	38.880
spare_1_1_2	INVx1_ASAP7_75t_R	39.690	39.150
spare_1_1_3	INVx1_ASAP7_75t_R	39.258	39.150
spare_1_1_4	AO21x1_ASAP7_75t_R	40.608	39.690
spare_1_1_5	AO22x1_ASAP7_75t_R	39.852	39.150
spare_1_1_6	SDFHx1_ASAP7_75t_R	37.692	40.230
spare_1_2_tie	TIELOx1_ASAP7_75t_R	39.258	64.530
spare_1_2_0	NAND2x1_ASAP7_75t_R	39.150	64.800
spare_1_2_1	NOR2x1_ASAP7_75t_R	39.636	65.070
spare_1_2_2	INVx1_ASAP7_75t_R	39.474	65.070
spare_1_2_3	INVx1_ASAP7_75t_R	39.474	64.800
spare_1_2_4	AO21x1_ASAP7_75t_R	39.636	64.800
spare_1_2_5	AO22x1_ASAP7_75t_R	39.960	64.800
spare_1_2_6	SDFHx1_ASAP7_75t_R	39.690	64.530
spare_1_3_tie	TIELOx1_ASAP7_75t_R	39.312	89.640
spare_1_3_0	NAND2x1_ASAP7_75t_R	38.826	89.640
spare_1_3_1	NOR2x1_ASAP7_75t_R	39.474	89.640
spare_1_3_2	INVx1_ASAP7_75t_R	39.204	89.370
spare_1_3_3	INVx1_ASAP7_75t_R	39.150	89.640
spare_1_3_4	AO21x1_ASAP7_75t_R	38.880	89.370
spare_1_3_5	AO22x1_ASAP7_75t_R	38.340	89.640
spare_1_3_6	SDFHx1_ASAP7_75t_R	39.474	88.560
spare_1_4_tie	TIELOx1_ASAP7_75t_R	39.474	114.480
spare_1_4_0	NAND2x1_ASAP7_75t_R	39.636	115.020
spare_1_4_1	NOR2x1_ASAP7_75t_R	39.312	114.750
spare_1_4_2	INVx1_ASAP7_75t_R	39.474	115.020
spare_1_4_3	INVx1_ASAP7_75t_R	39.636	114.480
spare_1_4_4	AO21x1_ASAP7_75t_R	39.636	114.750
spare_1_4_5	AO22x1_ASAP7_75t_R	39.798	114.480
spare_1_4_6	SDFHx1_ASAP7_75t_R	39.960	114.750
spare_2_0_tie	TIELOx1_ASAP7_75t_R	64.962	14.850
spare_2_0_0	NAND2x1_ASAP7_75t_R	64.206	14.850
spare_2_0_1	NOR2x1_ASAP7_75t_R	64.152	14.580
spare_2_0_2	INVx1_ASAP7_75t_R	64.962	14.580
spare_2_0_3	INVx1_ASAP7_75t_R	64.638	14.310
spare_2_0_5	AO22x1_ASAP7_75t_R	64.800	14.310
spare_2_0_6	SDFHx1_ASAP7_75t_R	65.124	14.580
spare_2_1_tie	TIELOx1_ASAP7_75t_R	64.584	39.960
spare_2_1_1	NOR2x1_ASAP7_75t_R	63.774	39.420
spare_2_1_2	INVx1_ASAP7_75t_R	65.286	39.420
spare_2_1_4	AO21x1_ASAP7_75t_R	64.476	40.770
spare_2_1_5	AO22x1_ASAP7_75t_R	63.504	40.230
spare_2_1_6	SDFHx1_ASAP7_75t_R	64.638	38.070
spare_2_2_tie	TIELOx1_ASAP7_75t_R	64.638	63.990
spare_2_2_0	NAND2x1_ASAP7_75t_R	64.584	64.260
spare_2_2_1	NOR2x1_ASAP7_75t_R	63.828	64.260
spare_2_2_2	INVx1_ASAP7_75t_R	64.962	63.990
spare_2_2_3	INVx1_ASAP7_75t_R	63.882	64.530
spare_2_2_4	AO21x1_ASAP7_75t_R	65.556	65.070
spare_2_2_5	AO22x1_ASAP7_75t_R	64.206	65.610
spare_2_2_6	SDFHx1_ASAP7_75t_R	64.638	63.720
spare_2_3_tie	TIELOx1_ASAP7_75t_R	64.260	89.910
spare_2_3_0	NAND2x1_ASAP7_75t_R	63.936	89.910
spare_2_3_1	NOR2x1_ASAP7_75t_R	64.314	88.560
spare_2_3_2	INVx1_ASAP7_75t_R	64.368	90.990
spare_2_3_3	INVx1_ASAP7_75t_R	64.206	90.990
spare_2_3_4	AO21x1_ASAP7_75t_R	64.638	88.290
spare_2_3_5	AO22x1_ASAP7_75t_R	64.692	89.640
spare_2_3_6	SDFHx1_ASAP7_75t_R	62.532	92.070
spare_2_4_tie	TIELOx1_ASAP7_75t_R	64.476	114.480
spare_2_4_0	NAND2x1_ASAP7_75t_R	64.152	114.480
spare_2_4_1	NOR2x1_ASAP7_75t_R	64.638	114.480
spare_2_4_2	INVx1_ASAP7_75t_R	64.422	114.210
spare_2_4_3	INVx1_ASAP7_75t_R	64.260	115.020
spare_2_4_4	AO21x1_ASAP7_75t_R	65.070	115.020
spare_2_4_5	AO22x1_ASAP7_75t_R	64.422	115.020
spare_2_4_6	SDFHx1_ASAP7_75t_R	64.962	114.480
spare_3_0_tie	TIELOx1_ASAP7_75t_R	89.910	14.580
spare_3_0_0	NAND2x1_ASAP7_75t_R	89.640	15.120
spare_3_0_1	NOR2x1_ASAP7_75t_R	89.154	14.580
spare_3_0_2	INVx1_ASAP7_75t_R	89.478	15.120
spare_3_0_3	INVx1_ASAP7_75t_R	89.640	14.310
spare_3_0_4	AO21x1_ASAP7_75t_R	89.316	14.310
spare_3_0_5	AO22x1_ASAP7_75t_R	89.802	14.310
spare_3_0_6	SDFHx1_ASAP7_75t_R	90.072	14.580
spare_3_1_tie	TIELOx1_ASAP7_75t_R	89.316	39.690
spare_3_1_0	NAND2x1_ASAP7_75t_R	90.018	39.960
spare_3_1_1	NOR2x1_ASAP7_75t_R	89.640	40.230
spare_3_1_2	INVx1_ASAP7_75t_R	89.262	39.960
spare_3_1_3	INVx1_ASAP7_75t_R	90.072	39.690
spare_3_1_4	AO21x1_ASAP7_75t_R	90.234	39.420
spare_3_1_5	AO22x1_ASAP7_75t_R	90.234	39.690
spare_3_1_6	SDFHx1_ASAP7_75t_R	90.342	41.580
spare_3_2_tie	TIELOx1_ASAP7_75t_R	89.640	64.260
spare_3_2_0	NAND2x1_ASAP7_75t_R	90.180	64.530
spare_3_2_1	NOR2x1_ASAP7_75t_R	89.748	64.800
spare_3_2_2	INVx1_ASAP7_75t_R	90.018	64.530
spare_3_2_3	INVx1_ASAP7_75t_R	89.802	64.260
spare_3_2_4	AO21x1_ASAP7_75t_R	89.316	64.260
spare_3_2_5	AO22x1_ASAP7_75t_R	90.072	64.800
spare_3_2_6	SDFHx1_ASAP7_75t_R	89.964	64.260
spare_3_3_tie	TIELOx1_ASAP7_75t_R	89.802	89.640
spare_3_3_0	NAND2x1_ASAP7_75t_R	89.640	89.910
spare_3_3_1	NOR2x1_ASAP7_75t_R	89.640	90.180
spare_3_3_2	INVx1_ASAP7_75t_R	89.478	90.180
spare_3_3_3	INVx1_ASAP7_75t_R	89.316	90.180
spare_3_3_4	AO21x1_ASAP7_75t_R	89.046	89.640
spare_3_3_5	AO22x1_ASAP7_75t_R	89.964	89.910
spare_3_3_6	SDFHx1_ASAP7_75t_R	89.640	89.100
spare_3_4_tie	TIELOx1_ASAP7_75t_R	89.478	114.750
spare_3_4_0	NAND2x1_ASAP7_75t_R	89.532	115.020
spare_3_4_1	NOR2x1_ASAP7_75t_R	89.640	114.210
spare_3_4_2	INVx1_ASAP7_75t_R	89.370	115.020
spare_3_4_3	INVx1_ASAP7_75t_R	89.478	114.210
spare_3_4_4	AO21x1_ASAP7_75t_R	89.694	114.480
spare_3_4_5	AO22x1_ASAP7_75t_R	89.640	114.750
spare_3_4_6	SDFHx1_ASAP7_75t_R	90.018	114.480
spare_4_0_tie	TIELOx1_ASAP7_75t_R	114.480	14.580
spare_4_0_0	NAND2x1_ASAP7_75t_R	114.642	14.310
spare_4_0_1	NOR2x1_ASAP7_75t_R	114.642	14.580
spare_4_0_2	INVx1_ASAP7_75t_R	114.480	14.850
spare_4_0_3	INVx1_ASAP7_75t_R	114.480	14.310
spare_4_0_4	AO21x1_ASAP7_75t_R	114.642	15.120
spare_4_0_5	AO22x1_ASAP7_75t_R	114.642	14.850
spare_4_0_6	SDFHx1_ASAP7_75t_R	114.966	14.580
spare_4_1_tie	TIELOx1_ASAP7_75t_R	114.534	39.150
spare_4_1_0	NAND2x1_ASAP7_75t_R	114.210	39.690
spare_4_1_1	NOR2x1_ASAP7_75t_R	115.290	39.690
spare_4_1_2	INVx1_ASAP7_75t_R	114.966	39.960
spare_4_1_3	INVx1_ASAP7_75t_R	115.128	39.690
spare_4_1_4	AO21x1_ASAP7_75t_R	114.642	39.960
spare_4_1_5	AO22x1_ASAP7_75t_R	115.128	39.960
spare_4_1_6	SDFHx1_ASAP7_75t_R	114.750	40.230
spare_4_2_tie	TIELOx1_ASAP7_75t_R	114.318	64.530
spare_4_2_0	NAND2x1_ASAP7_75t_R	113.994	64.800
spare_4_2_1	NOR2x1_ASAP7_75t_R	115.074	65.070
spare_4_2_2	INVx1_ASAP7_75t_R	114.318	64.800
spare_4_2_3	INVx1_ASAP7_75t_R	114.156	64.530
spare_4_2_4	AO21x1_ASAP7_75t_R	114.642	65.340
spare_4_2_5	AO22x1_ASAP7_75t_R	114.912	64.800
spare_4_2_6	SDFHx1_ASAP7_75t_R	114.210	63.990
spare_4_3_tie	TIELOx1_ASAP7_75t_R	114.480	89.640
spare_4_3_0	NAND2x1_ASAP7_75t_R	114.642	89.370
spare_4_3_1	NOR2x1_ASAP7_75t_R	114.966	89.370
spare_4_3_2	INVx1_ASAP7_75t_R	114.480	89.370
spare_4_3_3	INVx1_ASAP7_75t_R	114.642	89.640
spare_4_3_4	AO21x1_ASAP7_75t_R	114.318	89.910
spare_4_3_5	AO22x1_ASAP7_75t_R	114.642	89.910
spare_4_3_6	SDFHx1_ASAP7_75t_R	114.804	89.640
spare_4_4_tie	TIELOx1_ASAP7_75t_R	114.642	114.750
spare_4_4_0	NAND2x1_ASAP7_75t_R	114.642	115.020
spare_4_4_1	NOR2x1_ASAP7_75t_R	114.318	114.750
spare_4_4_2	INVx1_ASAP7_75t_R	114.480	115.020
spare_4_4_3	INVx1_ASAP7_75t_R	114.642	114.210
spare_4_4_4	AO21x1_ASAP7_75t_R	114.318	114.480
spare_4_4_5	AO22x1_ASAP7_75t_R	114.804	114.750
spare_4_4_6	SDFHx1_ASAP7_75t_R	114.642	114.480
spare_5_0_tie	TIELOx1_ASAP7_75t_R	139.374	14.310
spare_5_0_0	NAND2x1_ASAP7_75t_R	139.158	14.580
spare_5_0_1	NOR2x1_ASAP7_75t_R	139.158	14.850
spare_5_0_2	INVx1_ASAP7_75t_R	139.482	15.120
spare_5_0_3	INVx1_ASAP7_75t_R	139.482	14.850
spare_5_0_4	AO21x1_ASAP7_75t_R	139.482	14.580
spare_5_0_5	AO22x1_ASAP7_75t_R	139.644	14.850
spare_5_0_6	SDFHx1_ASAP7_75t_R	139.644	15.120
spare_5_1_tie	TIELOx1_ASAP7_75t_R	139.536	39.690
spare_5_1_0	NAND2x1_ASAP7_75t_R	138.726	39.690
spare_5_1_1	NOR2x1_ASAP7_75t_R	139.698	39.150
spare_5_1_2	INVx1_ASAP7_75t_R	140.022	39.150
spare_5_1_3	INVx1_ASAP7_75t_R	139.374	39.690
spare_5_1_4	AO21x1_ASAP7_75t_R	139.050	39.690
spare_5_1_5	AO22x1_ASAP7_75t_R	139.536	39.420
spare_5_1_6	SDFHx1_ASAP7_75t_R	140.130	39.960
spare_5_2_tie	TIELOx1_ASAP7_75t_R	139.482	65.070
spare_5_2_0	NAND2x1_ASAP7_75t_R	139.644	64.260
spare_5_2_1	NOR2x1_ASAP7_75t_R	139.644	65.070
spare_5_2_2	INVx1_ASAP7_75t_R	139.968	64.260
spare_5_2_3	INVx1_ASAP7_75t_R	139.968	65.070
spare_5_2_4	AO21x1_ASAP7_75t_R	139.212	64.800
spare_5_2_5	AO22x1_ASAP7_75t_R	139.320	64.530
spare_5_2_6	SDFHx1_ASAP7_75t_R	139.536	64.800
spare_5_3_tie	TIELOx1_ASAP7_75t_R	139.590	90.180
spare_5_3_0	NAND2x1_ASAP7_75t_R	140.292	90.180
spare_5_3_1	NOR2x1_ASAP7_75t_R	138.996	90.180
spare_5_3_2	INVx1_ASAP7_75t_R	138.942	89.910
spare_5_3_3	INVx1_ASAP7_75t_R	138.888	89.370
spare_5_3_4	AO21x1_ASAP7_75t_R	140.076	90.450
spare_5_3_5	AO22x1_ASAP7_75t_R	139.698	88.830
spare_5_3_6	SDFHx1_ASAP7_75t_R	138.888	89.640
spare_5_4_tie	TIELOx1_ASAP7_75t_R	139.644	114.750
spare_5_4_0	NAND2x1_ASAP7_75t_R	139.644	115.020
spare_5_4_1	NOR2x1_ASAP7_75t_R	139.320	114.750
spare_5_4_2	INVx1_ASAP7_75t_R	139.482	115.020
spare_5_4_3	INVx1_ASAP7_75t_R	139.644	114.480
spare_5_4_4	AO21x1_ASAP7_75t_R	139.320	114.480
spare_5_4_5	AO22x1_ASAP7_75t_R	139.806	114.480
spare_5_4_6	SDFHx1_ASAP7_75t_R	139.806	114.750
spare_6_0_tie	TIELOx1_ASAP7_75t_R	164.484	14.850
spare_6_0_0	NAND2x1_ASAP7_75t_R	163.998	14.850
spare_6_0_1	NOR2x1_ASAP7_75t_R	164.646	14.850
spare_6_0_2	INVx1_ASAP7_75t_R	164.214	14.310
spare_6_0_3	INVx1_ASAP7_75t_R	164.322	14.850
spare_6_0_4	AO21x1_ASAP7_75t_R	164.970	14.850
spare_6_0_5	AO22x1_ASAP7_75t_R	165.078	14.580
spare_6_0_6	SDFHx1_ASAP7_75t_R	165.294	14.850
spare_6_1_tie	TIELOx1_ASAP7_75t_R	164.430	39.690
spare_6_1_0	NAND2x1_ASAP7_75t_R	164.592	39.690
spare_6_1_1	NOR2x1_ASAP7_75t_R	164.700	40.230
spare_6_1_2	INVx1_ASAP7_75t_R	165.024	40.230
spare_6_1_3	INVx1_ASAP7_75t_R	164.052	39.150
spare_6_1_4	AO21x1_ASAP7_75t_R	164.376	40.230
spare_6_1_5	AO22x1_ASAP7_75t_R	163.944	39.690
spare_6_1_6	SDFHx1_ASAP7_75t_R	163.026	40.230
spare_6_2_tie	TIELOx1_ASAP7_75t_R	165.024	64.530
spare_6_2_0	NAND2x1_ASAP7_75t_R	163.782	65.610
spare_6_2_1	NOR2x1_ASAP7_75t_R	164.106	65.610
spare_6_2_2	INVx1_ASAP7_75t_R	165.780	64.800
spare_6_2_3	INVx1_ASAP7_75t_R	164.430	65.610
spare_6_2_4	AO21x1_ASAP7_75t_R	165.078	65.610
spare_6_2_5	AO22x1_ASAP7_75t_R	164.592	65.610
spare_6_2_6	SDFHx1_ASAP7_75t_R	165.402	65.610
spare_6_3_tie	TIELOx1_ASAP7_75t_R	164.484	89.370
spare_6_3_0	NAND2x1_ASAP7_75t_R	164.160	89.370
spare_6_3_1	NOR2x1_ASAP7_75t_R	165.078	89.910
spare_6_3_2	INVx1_ASAP7_75t_R	165.078	89.640
spare_6_3_3	INVx1_ASAP7_75t_R	164.376	90.180
spare_6_3_4	AO21x1_ASAP7_75t_R	164.538	90.180
spare_6_3_5	AO22x1_ASAP7_75t_R	164.646	89.370
spare_6_3_6	SDFHx1_ASAP7_75t_R	163.728	89.640
spare_6_4_tie	TIELOx1_ASAP7_75t_R	164.484	115.020
spare_6_4_0	NAND2x1_ASAP7_75t_R	164.646	115.020
spare_6_4_1	NOR2x1_ASAP7_75t_R	164.646	114.210
spare_6_4_2	INVx1_ASAP7_75t_R	164.862	114.750
spare_6_4_3	INVx1_ASAP7_75t_R	164.484	114.210
spare_6_4_4	AO21x1_ASAP7_75t_R	164.646	114.480
spare_6_4_5	AO22x1_ASAP7_75t_R	165.024	114.750
spare_6_4_6	SDFHx1_ASAP7_75t_R	164.970	114.480
