run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,vcu_slice,3_place,-4.248,-308.611,-0.668,,,226470,no setup repair at placement
001,vcu_slice,3_place,-0.069,-0.069,-0.657,163,,221914,setup repair at placement; 60 um channels; TopMetal1 4.0 um every 20 um
002,vcu_slice,5_route,-0.940,,,7,10593,,80 um channels; TopMetal1 4.0 um every 20 um
002,vcu_slice,3_place,-0.030,,,0,,,60 um channels; TopMetal1 2.2 um every 37.8 um
003,vcu_slice,6_final,-0.685,-11.084,0.067,0,0,248433,read registers free
003,vcu_slice,5_route,,,,2283,10230,,read registers in regions with their gates
003,vcu_slice,3_place,0.774,0.000,-0.642,,,226339,read registers fixed at their pins
003,vcu_slice,4_cts,0.669,0.000,0.100,,,243977,read registers fixed at their pins
003,vcu_slice,5_route,-1.000,-24.129,-0.109,39,0,243977,global route before repair
003,vcu_slice,6_final,0.071,0.000,0.079,0,0,250915,read registers fixed at their pins; extracted; slow corner with 5% OCV
004,vcu_top,3_place,-1.398,-6.426,0.241,0,,399366,all misses on scan_out ports; worst other path +0.09 ns
005,vcu_slice,3_place,0.662,0.000,-0.656,,,225305,growth after scan 24%
005,vcu_slice,4_cts,0.500,0.000,0.100,,,242798,
005,vcu_slice,5_route,-0.620,-15.817,-0.053,0,0,242798,global route before repair
005,vcu_slice,6_final,0.089,0.000,0.088,0,0,251427,utilization 50.9%; extracted
004,vcu_top,3_place,-1.398,-6.319,0.244,0,,397288,around the slice of run 005; all misses on scan_out ports; worst other path +0.42 ns
007,vcu_slice,3_place,0.677,0.000,-0.628,,,234281,port buffers; estimates at sign-off's RC per corner
007,vcu_slice,4_cts,0.467,0.000,0.100,,,249319,
007,vcu_slice,5_route,0.137,0.000,-0.055,0,0,249319,global route before repair
007,vcu_slice,6_final,0.694,0.000,0.094,0,0,251587,utilization 52.0%; sign-off layout and timing pass: setup 0.285 ns hold 0.055 ns
004,vcu_top,3_place,-1.803,-9.000,0.244,0,,399522,around the slice of run 007; all misses on scan_out ports; worst other path +0.54 ns
008,vcu_top,3_place,0.729,0.000,0.228,0,,400311,chains as loops from the west end ending on a top flop with a reset; scan inputs of the slices gated by scan_en; incremental placement after stitching
008,vcu_top,4_cts,0.749,0.000,0.074,,,418181,slice clock pins balanced by the view's insertion delay
008,vcu_top,5_route,0.601,0.000,0.061,0,,424038,global route before repair; diodes at the slices' pins
008,vcu_top,6_final,1.229,0.000,0.074,0,0,425793,extracted; routed scan wire 3.68% of signal wire
009,vcu_slice,signoff,0.285,0.000,0.055,0,0,251587,SIGNOFF PASS in every mode and corner
010,vcu_top,6_final,1.073,0.000,0.074,0,0,427286,outputs on clk keep 0.25 ns more hold; sign-off layout and timing pass: setup 0.859 ns hold 0.074 ns; flat fast hold -0.003 ns into u_slice2
011,vcu_slice,signoff,0.285,0.000,0.055,0,0,251587,make signoff from a clean checkout: SIGNOFF PASS
011,vcu_top,signoff,,,,,,,make signoff from a clean checkout: SIGNOFF FAIL with 23 passed; stale crossing entry and slice report path; gatesim assertion from a random start
012,vcu_top,signoff,,,,,,,crossings power ir and gatesim pass on the final top; drop 0.90% against 1.0%
013,vcu_top,6_final,0.734,0.000,0.076,0,0,431918,slice views with wires; inputs on clk keep 0.25 ns more hold; sign-off slack 0.683 ns hold 0.075 ns; flat timing passes (hold 0.020 ns)
013,vcu_slice,signoff,0.285,0.000,0.055,0,0,251587,SRAM wrapper's assertion qualified by reset; netlist unchanged; SIGNOFF PASS again
014,vcu_top,signoff,0.683,0.000,0.075,0,0,431918,whole run: 24 checks passed then killed for memory in ir; ir 0.903% routing mutants levels passed apart; figures recorded
015,vcu_top,signoff,,,,0,,431918,whole run again with patience 4 and the main rules: 18 checks passed (gatesim 22 of 22) by the landing; drc and lvs held over four hours in the step that holds the GDS to the database
016,vcu_top,signoff,0.618,0.000,0.075,0,0,,TopMetal2 signals kept 5 um off the straps (TM2.bR 6 to 0); every check but drc lvs and the record passes (whole run and apart); own kit DRC 34 tables no marker outside the SRAM; own LVS as in the record
017,vcu_top,signoff,,,,,0,,command drc and lvs alone: not ended after 4 h 25 min; own LVS top with the slice as a block matches (55 circuits 18349 nets); kit DRC 30 whole and 4 tiled tables no marker outside the SRAM
018,vcu_top,signoff,,,,,,,command drc and lvs a fifth time (whole run and alone): not ended after 5 h 5 min; 23 other checks passed in the whole run; own LVS now fails an open slice VSS pin and a top via on slice metal; top matches
019,vcu_top,signoff,0.618,0.000,0.075,0,0,432506,top GDS with each cell once: whole run SIGNOFF PASS 30 checks in 17 min (drc 976 s lvs 961 s) and 31 at release; slice 29 at release; make signoff from a clean checkout passes both levels; own LVS of the whole top with the slices inside matches
020,vcu_slice,signoff,0.285,0.000,0.055,0,0,251587,GDS by KLayout with the SRAM outline box; ECO stage resized one hold buffer; release run from a clean checkout of 2dcc893 SIGNOFF PASS 29 and at release
020,vcu_top,signoff,0.618,0.000,0.075,0,0,432506,with the kit extra DRC rules (drc 4055 s) SIGNOFF PASS 30 and at release; make signoff of 2dcc893 (v1.0) 9 of 9 steps in 104.5 min; hand-off 32 files
021,vcu_top,bench,,,,,,,bench coverage and mutants on the release RTL: 26 of 30 and 18 of 20; survivors 0 and 24 (forwarded P inverted) shown unobservable by hand copies
021,vcu_slice,bench,,,,,,,bench coverage and mutants: 27 of 30 and 14 of 20; survivor 111 (forwarded P load enable) unobservable, 17 the rounding row
022,vcu_top,6_final,0.249,0.000,0.074,0,0,442423,repaired RTL 80a61ea with chain end fix 8ca4dee; flow timing; flat timing setup -0.094 (err_valid to pilot state) hold -0.014
022,vcu_top,signoff,0.173,0.000,0.122,0,,467264,pilot state on a clock gate and hold margin 0.15 (840882c); flat setup 0.024 hold 0.020
022,vcu_top,signoff,0.381,0.000,0.133,0,,,late refusal of flush and pilot_load (bba29e3) and known chain ends (ea93c2d); scan wire 4.69% over 4%
022,vcu_top,signoff,0.382,0.000,0.092,0,,436970,hold margin 0.1 (464406b): scan wire 3.78%; flat setup 0.163 hold 0.020; all checks but drc and lvs pass with --record
022,vcu_top,signoff,0.382,0.000,0.092,0,0,436966,release 1.1: make signoff of 1958003 (v1.1) 9 of 9 steps in 69 min; top SIGNOFF PASS 30 with the extra DRC rules (drc 2517 s) and at release; slice 29 and at release; hand-off 32 files
