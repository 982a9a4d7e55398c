run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,source,record
001,drb_subch,cts,+80.4,0,-267.6,,,2723.5,flow (placement wires; default tree from the ports),001_subch_clock_tree.rst
002,drb_subch,cts,+156.3,0,+10.0,,,2579.4,flow (placement wires; designed LVT trees),001_subch_clock_tree.rst
003,drb_subch,final,+195.3,0,-76.5,0,0,2600.7,sign-off timing and layout,002_subch_first_signoff.rst
004,drb_subch,final,+77.2,0,+6.9,0,0,2621.4,sign-off timing and layout,003_subch_port_buffers.rst
005,drb_subch,final,+75.0,0,+8.4,0,0,2624.0,sign-off timing and layout,003_subch_port_buffers.rst
006,drb_subch,final,+84.0,0,+4.9,0,0,2622.5,sign-off whole run,004_subch_reset_branch.rst
007,drb_subch,final,+76.4,0,+7.8,0,0,2625.4,sign-off timing and layout (recorded),004_subch_reset_branch.rst
008,drb_subch,final,+76.4,0,+7.8,0,0,2625.4,sign-off whole run,004_subch_reset_branch.rst
009,drb_top,cts,+0.1,0,-133.6,,,,flow (placement wires; first top trees; 12726 hold cells),009_top_clock_tree.rst
010,drb_top,cts,+0.1,0,-13.8,,,,flow (placement wires; scan branches balanced; 1913 hold cells),009_top_clock_tree.rst
011,drb_top,route,-6.4,-42.7,-0.5,0,,,flow (global routes; detailed routing stopped on tag SRAM pins),010_top_routing.rst
012,drb_top,route,+35.1,0,+12.9,0,12,,flow (global routes; SRAM back spacing and reset shorts),010_top_routing.rst
013,drb_top,route,-21.0,-53.0,+10.7,0,0,,flow (global routes; partitions lifted; 4568 narrow hold cells),010_top_routing.rst
014,drb_top,route,+0.3,0,+10.6,0,0,,flow (global routes; trees without skew on purpose; 3110 narrow hold cells),010_top_routing.rst
015,drb_top,route,+5.7,0,-0.1,0,0,,flow (global routes; no hold margin on global routes),010_top_routing.rst
016,drb_top,final,+12.0,0,+9.8,0,0,5837.8,sign-off timing and layout,011_top_first_signoff.rst
017,drb_top,final,+54.2,0,+7.3,0,,6058.1,sign-off timing and layout (port strip),012_top_port_strip.rst
018,drb_subch,final,+76.4,0,+7.8,0,0,2625.4,sign-off whole run (SIGNOFF PASS),013_signoff_runs.rst
019,drb_top,final,,,-3.9,0,0,,sign-off whole run (stopped: 4 ports unbuffered),013_signoff_runs.rst
020,drb_top,final,+12.2,0,+5.3,0,0,6161.8,sign-off whole run (SIGNOFF PASS),013_signoff_runs.rst
021,drb_top,final,+31.9,0,+10.0,0,0,6091.3,sign-off whole run of the first port strip build (FAIL: SE slew 0.53 ns; IR 3.32%),012_top_port_strip.rst
022,drb_top,final,+10.0,0,+6.2,0,0,,flat timing of a trial build with clock buffers at the partition pins (hierarchy skew 103.8 ps; not committed),013_signoff_runs.rst
023,drb_top,final,+11.9,0,+11.8,0,,,sign-off timing group of the first build with the balance stage (PARTIAL: 8 timing checks passed; flat hierarchy skew 43.4 ps),014_hierarchy_balance.rst
024,drb_subch,final,+71.7,0,+8.5,0,0,2602.5,sign-off whole run with the overrun change (SIGNOFF PASS; recorded),015_release_signoff.rst
025,drb_top,final,+43.6,0,+9.6,0,0,,sign-off whole run on the layouts of f0d91c7 (FAIL: scan enable slew 0.46 ns at 139 pins; constraint audit timed out),015_release_signoff.rst
026,drb_subch,final,+71.7,0,+8.5,0,0,2602.5,clean-checkout make signoff of cc85b3b (SIGNOFF PASS; recorded),015_release_signoff.rst
026,drb_top,final,+43.6,0,+9.6,0,0,6161.5,clean-checkout make signoff of cc85b3b (SIGNOFF PASS; recorded),015_release_signoff.rst
026a,drb_top,final,+46.0,0,,0,0,,sign-off --only checks on the first release 1.1 ECO layout (FAIL: electrical on 71 new scan enable pins at 0.35 ns and unbuffered ahb_haddr[4]; frozen and slack pass),016_release_1_1_eco.rst
027,drb_subch,final,+71.7,0,+8.5,0,0,2602.5,clean-checkout make signoff of 5bae205 (SIGNOFF PASS; partition --release SIGNOFF PASS),016_release_1_1_eco.rst
027,drb_top,final,+46.0,0,+2.0,0,0,6252.5,clean-checkout make signoff of 5bae205: release 1.1 ECO top (FAIL: parasitics on 395 nets of the new registers' names; power and IR not run),016_release_1_1_eco.rst
028,drb_top,final,+46.0,0,+7.8,0,0,6252.5,whole run of the release 1.1 ECO top after the name fix on the working build of 6692c72 (SIGNOFF PASS; recorded),016_release_1_1_eco.rst
029,drb_subch,final,+71.7,0,+8.5,0,0,2602.5,clean-checkout make signoff of 18a42e9 (SIGNOFF PASS; exit 0),016_release_1_1_eco.rst
029,drb_top,final,+46.0,0,+7.8,0,0,6252.5,clean-checkout make signoff of 18a42e9: release 1.1 ECO top (SIGNOFF PASS; recorded; exit 0),016_release_1_1_eco.rst
030a,drb_top,final,,,,,,,signoff run --release of the release 1.1 ECO top on the working build beside run 029 (no verdict: ended by the kernel for want of memory after 15 checks passed),016_release_1_1_eco.rst
030,drb_top,final,+46.0,0,+7.8,0,0,6252.5,signoff run --release of the release 1.1 ECO top on run 029's build (SIGNOFF PASS; 31 checks; record within the recorded figures),016_release_1_1_eco.rst
031,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,whole sign-off of the release 1.2 partition on the working build of 64e28db's files (28 passed; record failed: no row for the new configuration yet),017_release_1_2_spares.rst
031a,drb_subch,final,,,,,,,--only frozen and structure of the release 1.2 partition with the fill that gave way listed in frozen.except (frozen FAIL: 1811 except names match no change),017_release_1_2_spares.rst
032,drb_top,final,+44.5,0,+9.4,,,,--only slack frozen and structure of the release 1.2 top on the working build (all three pass),017_release_1_2_spares.rst
032a,drb_top,final,+43.6,0,+9.6,,,,--only parasitics and --only slack of the release 1.0 top on the working build (reference for the hold comparison),017_release_1_2_spares.rst
032b,drb_subch,final,,,,,,,--only power of the release 1.0 partition on the working build (leakage 11.63 uW),017_release_1_2_spares.rst
033,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff of 63c4e1f: release 1.2 partition (SIGNOFF PASS; recorded; exit 0),017_release_1_2_spares.rst
033,drb_top,final,+44.5,0,+9.4,0,0,6591.9,clean-checkout make signoff of 63c4e1f: release 1.2 top (SIGNOFF PASS; recorded; exit 0),017_release_1_2_spares.rst
034,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,signoff run --release of the release 1.2 partition on run 033's build (SIGNOFF PASS; 29 checks; record within the recorded figures),017_release_1_2_spares.rst
035,drb_top,final,+44.5,0,+9.4,0,0,6591.9,signoff run --release of the release 1.2 top on run 033's build (SIGNOFF PASS; 31 checks; record within the recorded figures),017_release_1_2_spares.rst
036,drb_top,final,,,,,,,--only power of the release 1.1 top on the working build (leakage 3.1927 mW; its total leaves out the partitions' power),017_release_1_2_spares.rst
036a,drb_top,final,,,,,,,--only parasitics of the release 1.1 top on the working build beside run 033 (stopped by hand before a verdict: not needed once release 1.1's coupling figures were taken from the run record),017_release_1_2_spares.rst
037,drb_top,final,,,-2.0,,,,"--only frozen,equiv,rtl,structure,crossings,slack,clocks,electrical,constrained,sdc,exceptions,lvs,gatesim of release 1.3 top on the working build, first build (SIGNOFF FAIL: frozen exceptions named gates and leaves, hold -2.0 ps at FF, 9 slew and 12 clock slew pins; equiv, rtl, lvs, crossings pass)",018_release_1_3_metal.rst
038,drb_top,final,,,,,,,"--only frozen of release 1.3 top on the working build with the exceptions naming spare flops and rdata_q[30] (PASS, 16 of 16)",018_release_1_3_metal.rst
039,drb_top,final,,,-2.1,,10,,"--only frozen,slack,electrical of release 1.3 top on the working build, final build of 1335d6c (SIGNOFF FAIL: hold -2.1 ps at FF, 3 slew pins; frozen passes; drc column is drt::check_drc, not sign-off)",018_release_1_3_metal.rst
040,drb_top,final,,,,,,,"--only frozen of release 1.3 top, second approach, on the working build of dc26e2b (SIGNOFF FAIL: 18 of 20; a scan input net routed again had lost a VIA56, V5 and M6 changed; cells added/removed/resized/moved 0, nets rerouted 216)",018_release_1_3_metal.rst
041,drb_top,final,-193.7,-263.8,+9.4,,7,,"--only frozen,slack,electrical of release 1.3 top, second approach, on the working build of bb62a6a (SIGNOFF FAIL: frozen PASS 20 of 20; setup at SS -193.7 ps on rdata_q[30] and -70.1 ps on a new register, unchanged paths +44.4 ps; hold +9.4 ps at FF; 3 slew pins up to 453.5 ps open; drc column is the router's own check of the final database, not sign-off)",018_release_1_3_metal.rst
042,drb_top,final,,,,,,,"--only clocks of release 1.3 top, second approach, on the working build of bb62a6a (stopped by hand after 40 minutes before a verdict, at the session's end: the clock slew row of the first approach stays unjudged on the second)",018_release_1_3_metal.rst
043,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff of c8e5936 (make signoff now signs off release 1.2): release 1.2 partition (SIGNOFF PASS; lock not applicable: the clone stood where no locked set lies beside it; recorded figures equal run 033's; exit 0 in 96 min 44 s),017_release_1_2_spares.rst
043,drb_top,final,+44.5,0,+9.4,0,0,6591.9,clean-checkout make signoff of c8e5936: release 1.2 top (SIGNOFF PASS; lock not applicable as above; layouts equal run 033's: partition GDS digest 373f5f55 and ECO DEF 980e5f34 as recorded),017_release_1_2_spares.rst
044,drb_top,final,+44.5,0,+9.4,,,,"--only frozen,slack,electrical of release 1.3 top, third approach, working build 7 (SIGNOFF FAIL: frozen PASS 20 of 20; setup and hold met at every corner, so the pending setup row names nothing; 3 slew pins up to 347.1 ps open)",018_release_1_3_metal.rst
045,drb_top,final,+43.0,0,+9.4,,0,,"--only frozen,slack,electrical,drc,clocks of release 1.3 top, third approach, working build of ee11b3c (frozen, slack, drc PASS; electrical finds no pin over a limit and fails only on its pending slew row; least setup +43.0 ps at SS on rdata_q[30]; clocks finds nothing over a limit and fails only on its pending clock slew row, taken out in 3a35af9 ahead of the verdict; exit 1 for those two rows)",018_release_1_3_metal.rst
046,drb_top,final,,,,,,,"clean-checkout make signoff-1.3 of 3a35af9 (stopped by hand in the top's sign-off: every step had passed but the netlist simulation and its planted-fault case, which failed at once because scripts/netlist_sim.sh knew no RTL copy under build/metal; the partition's SIGNOFF PASS, the own checks, the Gray-bus table, the spare check and the hand-off views passed, and the release 1.3 layout equalled the working build's)",018_release_1_3_metal.rst
048,drb_top,final,,,,,,,"--only parasitics of release 1.3 top on the working build of ee11b3c (FAIL: 11 of 51429 loaded nets, all nets of the layout that took a branch, with no or partial parasitics at every corner: the splice appended branches that start off the net's wiring)",018_release_1_3_metal.rst
049,drb_top,final,+32.9,0,+9.4,,,,"--only frozen,parasitics,slack,electrical of release 1.3 top on the working build of 8d9f4b1, branches spliced from the net's wiring (all four PASS; least setup +32.9 ps at SS on rdata_q[30])",018_release_1_3_metal.rst
047,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff-1.3 of 253de31: release 1.2 partition under release 1.3 (SIGNOFF PASS),018_release_1_3_metal.rst
047,drb_top,final,+43.0,0,+9.4,0,0,6591.9,"clean-checkout make signoff-1.3 of 253de31: release 1.3 top (SIGNOFF FAIL: 29 passed, parasitics failed on the 11 branched nets that 8d9f4b1 mends; every other step passed; exit 1 in 99 min 43 s)",018_release_1_3_metal.rst
051,drb_top,final,+38.8,0,+11.5,,,,"--only frozen,slack,electrical,crossings,equiv of release 2.0's top on the working build of cb8ba5e (all five PASS; frozen against the flow's top: spare and tie cells and the fill that gave way alone)",019_release_2_0.rst
050,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff-1.3 of cdf7b3e: release 1.2's partition under release 1.3 (SIGNOFF PASS),018_release_1_3_metal.rst
050,drb_top,final,,,,,,,"clean-checkout make signoff-1.3 of cdf7b3e: release 1.3 top (exit 1 after 104 min: every other step passed; the top's sign-off process was killed by the kernel for memory after 20 minutes, with no verdict, while other runs shared the machine)",018_release_1_3_metal.rst
053,drb_subch,final,+71.9,0,+8.5,,,,"signoff --release of release 1.3's partition on run 050's build (SIGNOFF PASS, 29 checks, record 16 of 16)",018_release_1_3_metal.rst
052,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff of 7fe3ce0: release 2.0 partition (SIGNOFF PASS; layout equal to release 1.2's),019_release_2_0.rst
052,drb_top,final,+38.8,0,+11.5,0,0,6524.8,"clean-checkout make signoff of 7fe3ce0: release 2.0 top (exit 1 in 122 min: every other step passed; SIGNOFF FAIL on clocks alone, 18 of 8003 clock pins over the 60 ps slew limit at TT, worst 72.53 ps at spare_088_sdfhx1_2/CLK, spare flops gathered on one fabric clock leaf; e506d8d mends)",019_release_2_0.rst
055,drb_subch,final,+71.9,0,+8.5,0,0,2651.9,clean-checkout make signoff of e506d8d: release 2.0 partition (SIGNOFF PASS; layout equal to release 1.2's; exit 0 in 108 min),019_release_2_0.rst
055,drb_top,final,+39.0,0,+10.9,0,0,6524.8,"clean-checkout make signoff of e506d8d: release 2.0 top (SIGNOFF PASS, 30 checks; IR drop 0.75%, power 167.7 mW; every step of make signoff passed)",019_release_2_0.rst
