run,record,stage reached,placed setup WNS ns,flow setup WNS ns,flow setup TNS ns,flow hold WNS ns,global route overflow before repair,global route overflow after repair,router violations,cell area um2,hold buffer share,sign-off setup ns,sign-off hold ns,change
02,02_first_layout,gds,-0.537,0.21,0,0.27,0,,0,1624949,2.06%,not run,not run,first full-size layout
03a,03_clock_tree_and_hold,gds,-0.212,0.04,0,0.057,0,,0,1640132,1.55%,-0.083,0.018,reset and scan enable trees; skew bound 0.15 ns; SRAM clock pins 0.5 ns early
03b,03_clock_tree_and_hold,gds,,0.30,0,,0,,0,1645126,2.04%,not run,not run,slew and capacitance margins 20%; setup margin 0.15 ns; scan port buffers; design repair after hold repair
03c,03_clock_tree_and_hold,gds,,0.10,0,,0,,0,1649025,1.86%,0.026,0.043,hold margin 0.07 ns
03d,03_clock_tree_and_hold,gds,,0.03,0,,0,,0,1652496,1.45%,not run,not run,hold repair of missing ends only; own repairs on the global routes
03e,03_clock_tree_and_hold,gds,,0.14,0,,0,,0,1628159,1.34%,-0.062,,capture flops at the SRAM pins
03f,03_clock_tree_and_hold,gds,-0.008,,,,0,,0,1653704,1.04%,0.157,-0.0007,wire capacitance per corner; hold margin 0.05 ns; SRAM hold uncertainty 0.1 ns
03g,03_clock_tree_and_hold,gds,,-0.205,,0.043,0,,0,1639417,1.00%,-0.167,0.043,hold margin 0.07 ns
03h,03_clock_tree_and_hold,gds,-1.979,-0.076,,-0.005,0,,0,1655557,1.13%,not run,not run,no drive-1 buffer or inverter in repairs (dropped)
03i,03_clock_tree_and_hold,gds,-0.016,0.267,0,0.027,0,,0,1663126,0.92%,0.235,0.0037,timing repair on the routed extraction; slews at 40% of the limit
03j,03_clock_tree_and_hold,gds,-0.016,0.065,0,0.032,0,,0,1655511,1.09%,0.063,0.028,SRAM advance 0.58 ns; routed hold margin 0.05 ns
03k,03_clock_tree_and_hold,gds,-0.016,0.276,0,0.045,0,,0,1660953,1.08%,0.283,0.040,same settings; reset and scan enable loads collected in another order
04a,04_signoff,gds,-0.016,0.313,0,0.061,0,,0,1651800,1.08%,0.133,-0.232,whole sign-off on a fresh build: hold misses on the capture branch's via resistance
04b,04_signoff,gds,-0.016,,,,0,,0,1664800,1.85%,0.133,0.073,hold fix on the sign-off extraction (make eco); SIGNOFF PASS
05a,05_wire_model,gds,0.002,0.321,0,0.021,2341,,0,1683710,1.91%,0.29,-0.026,fitted wire values and the kit's via resistance in every stage; sign-off missed scan-input hold and one SRAM output load and clock pin slew
05c,05_wire_model,route,,,,,9500,,shorts,,,not run,not run,hold margins 0.03 and 0.05 ns on the fitted values (dropped)
07a,07_closure,gds,0.002,0.321,0,0.021,2341,112,0,1683710,1.91%,not run,not run,run 05a's commit from an empty build folder on a new host: two builds equal by content
07b,07_closure,gds,0.002,0.321,0,0.021,2341,112,0,1683767,1.91%,0.294,0.021,last repairs read sign-off's extraction before the constraints; buffers at a far clock pin and an SRAM output; every sign-off item passes
07c,07_closure,cts,,-0.220,,,,,,,,not run,not run,0.15 ns advance asked at the S6 gate's clock pin: S6 registers 2.57 ns early and 7285 hold buffers at the tree (dropped)
08a,08_eco,route,,,,,10531,,3409,1755653,,not run,not run,kit-update ECO: every wire destroyed and cells legalized freely (1982 hold buffers); route did not close
08b,08_eco,route,,,,,6024,,540 to 700,,,not run,not run,only changed nets rerouted; swapped cells grown in place (stopped)
08c,08_eco,route,,,,,13390,,,,,not run,not run,incremental global route (stopped)
08d,08_eco,route,,,,,,,14 to 23,1739674,,not run,not run,S6 clock trunk patch: 270 hold buffers (stopped)
08e,08_eco,gds,,-0.223,-0.629,-0.095,,,0,1739820,,-0.215,-0.116,bounded route and the last repairs closed it; sign-off failed in the SRAM channels (slews of 20 SRAM inputs)
08f,08_eco,gds,,-0.262,-0.262,-0.022,,,0,1714784,1.64%,-0.254,0.023,repairs again after legalization; route bounded by rounds; one setup end and load and five clock pins in the SRAM channels; 1 M1.e marker
08g,08_eco,gds,,,,,,,0,1714799,1.64%,0.156,0.023,last repairs: far clock sinks grouped; buffers on the nearest free site; Metal1 ring at the SRAM edges; one repeater input over its slew limit
08h,08_eco,gds,,,,,,,0,1714799,1.64%,0.156,0.023,as 08g with the repeater patch; SIGNOFF PASS on the updated kit
10a,10_flags_eco,gds,,-4.28,,0.02,,,0,,,-4.278,not run,release 1.1 edit: new flip-flops on the nearest leaf with room; taps unplaced
10b,10_flags_eco,gds,,0.10,,0.02,,,0,,1.63%,0.098,0.023,flip-flops beside their clock leaf; taps placed; repairs of the new nets; not equivalent at ID bit 4
10c,10_flags_eco,gds,,0.10,,0.02,136,34,0,1717900,1.63%,0.100,0.024,the patch reads the refuse register's complement; SIGNOFF PASS on the updated kit
13a,13_release20_layout,global route,-0.02,,,,10001,,,,,not run,not run,release 2.0 on the updated kit; 60 um channels; global route stopped at the table channel mouths
13b,13_release20_layout,global route,,,,,880,,,,,not run,not run,release 1.1's outline; 80 um channels; stopped in the back-end channel
13c,13_release20_layout,gds,,-4.36,-197.0,0.036,1290,2945,0,,3.31%,not run,not run,120 um back-end channels; mouth density 50%; repair buffers in one channel drive pins of another
13d,13_release20_layout,global route,,,,,,6545,,,,not run,not run,channels closed to all but capture flops, ties and spares; mouths crowded
13e,13_release20_layout,global route,,,,,,,,,,not run,not run,as 13d with 100 um back-end channels and the gated RTL; stopped
13f,13_release20_layout,global route,,,,,,,,,,not run,not run,mouth buffers for nets to several channels; stopped at the u_src_way1 and u_src_way2 mouth
13g,13_release20_layout,global route,,,,,,,,,,not run,not run,90 um table channels; stopped
13h,13_release20_layout,global route,,,,,,,,,,not run,not run,80 um table channels; stopped; with and without the clock gate placement
13i,13_release20_layout,global route,,,,,,,,,,not run,not run,hold margin 0.02 ns at global route; stopped
13j,13_release20_layout,gds,,0.256,0,0.036,1800,3723,0,1819259,3.31%,0.318,0.044,mouth buffers 60 um west of the mouth; SIGNOFF 30 checks pass; power 85.23 mW
14a,14_hold_and_channels,global route,,,,,708,,,,,not run,not run,window stages S0 to S2 ahead of the mean; tree hold margin 0.03 ns; stopped at the u_src_way1/u_src_way2 mouth
14b,14_hold_and_channels,global route,,,,,,,,,,not run,not run,as 14a with the mouth buffers kept from repair; stopped at the same mouth
14c,14_hold_and_channels,global route,,,,,3801,,,,,not run,not run,as 14b with a design repair after the tree's setup repair; stopped; dropped
14d,14_hold_and_channels,gds,,0.30,0,-0.14,951,3849,0,,0.69%,-0.223,-0.138,cells of other nets moved out of the closed channels; capture flip-flops behind buffers moved out too
14e,14_hold_and_channels,gds,,0.33,0,0.03,754,1593,0,1749532,0.51%,0.328,0.029,capture flip-flops behind buffers kept; spare groups in every SRAM pin strip
17a,17_monitor_eco,gds (ECO),,,,,,,0,1749532,0.51%,0.328,0.029,release 2.1 metal-only ECO on the release 2.0 database: 11 spare cells wired; only the changed nets routed
18a,18_scan_enable,sign-off timing,,,,,,,,,,0.328,0.029,run 14e's database timed with scan_en free in shift mode against the tester's protocol; reset bypass listed as a shift-mode crossing
18b,18_scan_enable,sign-off timing,,,,,,,,,,0.328,0.029,release 2.1 database; scan_en budget from the mean clock arrival (7.5 to 30 ns) after the lock refused one set against the pins
20a,20_power_baseline,sign-off power,,-0.409,-24.871,0.029,,,0,1749532,0.51%,not run,not run,release 2.1 database (run 17a) with the constraints and testbench at 5.714 ns: 84.529 mW against 79.774 mW at 6.45 ns; flow timer on sign-off's extraction
20b,20_power_baseline,gds (repair),,-0.409,-24.868,0.029,,,0,1749532,0.51%,not run,not run,setup repair of run 20a's database at 5.714 ns on sign-off's extraction: no step kept; 442 nets routed again; 84.529 mW
21a,21_release30_layout,sign-off,,0.268,0,0.035,1021,,0,1766542,,0.270,-0.008,first layout at 5.714 ns: release 2.1's RTL; SRAM clock branch 1.05 ns ahead of the mean; rows cut in the channel middles; 86.84 mW
21b,21_release30_layout,gds (hold),,-0.045,-0.160,0.034,167,636,0,,,not run,not run,power levers; back-end channels 140 and 100 um
21c,21_release30_layout,sign-off (part),,-0.075,-0.265,0.033,154,,0,,,-0.066,met,strip spare clock buffers; trunk of drive-16 repeaters; branch 1.10 ns ahead of the mean
21d,21_release30_layout,sign-off,,0.074,0,0.032,222,,0,1809597,,0.073,0.032,branch 1.15 ns ahead of the earliest capture register; east margin closed to signal wires; 77.74 mW
21e,21_release30_layout,sign-off,,0.246,0,0.031,233,,0,1809833,0.18%,0.244,0.026,strip spare clock buffers raised while estimated later than 0.10 ns before the mean; branch 1.25 ns ahead of the earliest capture register; 77.31 mW
23a,23_rtl_repairs,gds,,-0.34,-4.65,,206,,0,,,not run,not run,repaired RTL with the flow of run 21e; 55 SRAM read endpoints fail on the sign-off extraction (worst -0.343 ns)
23b,23_rtl_repairs,gds,,0.30,0,,992,,0,,,not run,not run,SRAM advance aimed 1.45 ns; capture flops followed through two gates of any kind (658 of 832 moved)
23c,23_rtl_repairs,gds,,-0.04,,,220,,0,,,not run,not run,aim 1.45 ns; capture flops followed only through two-input gates (401 moved)
23d,23_rtl_repairs,gds,,0.05,0,,198,,0,,,not run,not run,aim 1.45 ns; capture flops followed through up to four gates that include a select (441 moved)
23e,23_rtl_repairs,sign-off,,0.31,0,,172,,0,1842977,0.75%,0.307,0.037,aim 1.60 ns as 23d; 80.16 mW
