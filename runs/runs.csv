run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS (ns),overflow (tracks),router DRC,cell area (um2),timed by,record
place_scan,global placement,0.82,0,n/a,n/a,n/a,822992,flow estimate after trial repair,place_scan.rst
cts_first,clock tree,0.07,0,0.09,n/a,n/a,,flow estimate without vid_out_clk,cts_first.rst
grt_first,global route,0.87,0,0.07,2087,n/a,,flow estimate without vid_out_clk,grt_congestion.rst
grt_region_adjust,global route,-0.32,-0.32,0.07,6999,n/a,,flow estimate without vid_out_clk,grt_congestion.rst
grt_gap_blockage,global route,0.90,0,0.07,4540,n/a,,flow estimate without vid_out_clk,grt_congestion.rst
grt_channel_regions,global route (failed),n/a,n/a,n/a,254844,n/a,,none,grt_congestion.rst
route_first,GDS with seal ring and fill,-1.80,-1.80,0.02,1082,0,853390,flow extraction without vid_out_clk,route_final.rst
density_decaps,GDS with seal ring and fill,-1.80,-1.80,0.02,1082,0,853390,flow extraction without vid_out_clk,density_fill.rst
signoff_partial,GDS with seal ring and fill,0.985,0,0.016,1082,0,853390,sign-off func mode without the vout window,signoff_timing.rst
final,GDS with seal ring and fill,0.558,0,-0.010,1801,0,852020,sign-off func setup without the vout window; hold in shift mode,signoff_timing.rst
signoff_first,whole sign-off on the first GDS,-0.871,-8.426,-0.840,1082,0,853394,sign-off (all modes and corners; vout window included),signoff_first.rst
signoff_second,sign-off of slack and clocks on the latest GDS,-0.480,-2.853,-0.010,1801,0,852020,sign-off (all modes and corners; vout window included),signoff_first.rst
cap_margin_flow,sign-off of slack and clocks,-0.581,-4.033,-0.037,n/a,0,854690,sign-off (all modes and corners),cap_margin.rst
cap_margin_hook,sign-off of slack and clocks,-0.514,-2.923,-0.026,n/a,0,852740,sign-off (all modes and corners),cap_margin.rst
fifo_gating,GDS with seal ring and fill,-0.511,-2.674,0.007,n/a,0,847340,sign-off (slack and clocks; planning outline),rtl_freeze.rst
frozen_outline,GDS with seal ring and fill,-0.647,-3.545,0.013,2162,0,868200,sign-off (slack and clocks),rtl_freeze.rst
stream_gates_0.45,GDS with seal ring and fill,-0.603,-3.392,-0.004,n/a,0,n/a,sign-off (slack and clocks),rtl_freeze.rst
stream_gates_0.22,GDS with seal ring and fill,-0.640,-3.570,-0.066,n/a,0,n/a,sign-off (slack and clocks),rtl_freeze.rst
freeze_final,GDS with seal ring and fill,-0.632,-3.524,0.045,2402,0,867060,sign-off (slack and clocks; whole run in rtl_freeze.rst),rtl_freeze.rst
reset_crossings,GDS with seal ring and fill,-0.658,-4.172,0.045,3448,0,n/a,sign-off (slack and clocks),reset_crossings.rst
eco_electrical,GDS with seal ring and fill,-0.632,-3.524,0.045,n/a,0,n/a,sign-off (electrical; slack; routing; antenna),eco.rst
release_1.0,GDS with seal ring and fill,0.052,0,0.004,736,0,833646,sign-off (whole run; SIGNOFF PASS),release_1.0.rst
floorplan_turn,global routing,n/a,n/a,n/a,136,n/a,n/a,flow global-route judge (frozen netlist),floorplan_turn.rst
integration_1,GDS with seal ring and fill,n/a,n/a,n/a,689,0,n/a,sign-off (slack clocks electrical crossings placement routing antenna structure; port skew 0.709 fail),capture_clocks.rst
capture_delay_cells,GDS with seal ring and fill,0.144,0,0.007,n/a,0,n/a,sign-off (slack clocks electrical; clock slew 194.9 ps fail),capture_clocks.rst
capture_buffer_per_leaf,GDS with seal ring and fill,0.144,0,0.011,n/a,0,n/a,sign-off (slack clocks electrical; clock slew 186.4 ps fail),capture_clocks.rst
capture_buffer_per_flop,GDS with seal ring and fill,0.052,0,0.004,736,0,n/a,sign-off (slack clocks electrical; all pass),capture_clocks.rst
gaps_partial_20,global routing,n/a,n/a,n/a,311,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_hard,global routing,n/a,n/a,n/a,299,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_connectivity,global routing,n/a,n/a,n/a,58,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_mouths_30,global routing,n/a,n/a,n/a,3875,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_writer_regions,global routing,n/a,n/a,n/a,3150,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_row_ends_30,global routing,n/a,n/a,n/a,31,n/a,n/a,flow global-route judge,global_route_overflow.rst
gaps_row_ends_hard,global routing,n/a,n/a,n/a,23,n/a,n/a,flow global-route judge,global_route_overflow.rst
two_capture_buffers,GDS with seal ring and fill,0.055,0,0.010,736,0,n/a,sign-off (slack clocks electrical; port skew 0.534 pass),capture_clocks.rst
integration_gaps_east_growth,GDS with seal ring and fill,n/a,n/a,n/a,40,0,n/a,sign-off (slack electrical placement antenna pass; port skew 0.704 fail),global_route_overflow.rst
integration_gaps_west_growth,GDS with seal ring and fill,n/a,n/a,-0.032,47,0,n/a,sign-off (electrical placement antenna clocks pass; hold in shift and capture -0.032 fail),eco.rst
integration_hold_eco,GDS with seal ring and fill,0.058,0,0.088,47,0,n/a,sign-off (slack clocks electrical; all pass),eco.rst
drive_beside_pads,GDS with seal ring and fill,-0.010,-0.012,0.086,49,0,n/a,sign-off (slack clocks electrical; output setup and port skew 0.633 fail),ddr_output.rst
grt_untimed_100,GDS with seal ring and fill,0.051,0,0.086,14,0,n/a,sign-off (slack clocks electrical; all pass),global_route_overflow.rst
grt_untimed_output_writer_east,global routing,n/a,n/a,n/a,30,n/a,n/a,flow global-route judge,global_route_overflow.rst
grt_untimed_rows_cut,global routing,n/a,n/a,n/a,34,n/a,n/a,flow global-route judge,global_route_overflow.rst
release_1.1,GDS with seal ring and fill,0.051,0,0.086,14,0,845706,sign-off (whole run; SIGNOFF PASS),release_1.1.rst
held_launch_nets,GDS with seal ring and fill,0.116,0,0.088,15,0,n/a,sign-off (slack clocks electrical; all pass),ddr_output.rst
release_1.2,GDS with seal ring and fill,0.116,0,0.088,15,0,838962,sign-off (whole run; SIGNOFF PASS),release_1.2.rst
gap_cells_kept,global routing,n/a,n/a,n/a,24,n/a,n/a,flow global-route judge,global_route_overflow.rst
passthrough_trial3,GDS with seal ring and fill,n/a,n/a,n/a,33,n/a,n/a,make power (idle 12.8% fails; pass-through 48.5 and 48.1%),passthrough_power.rst
root_gates_at_pad,GDS with seal ring and fill,n/a,n/a,n/a,30,n/a,n/a,sign-off (clocks; vid_clk port skew 0.537) and make power (idle 10.5%; pass-through 48.7 and 51.0%) on the release 1.2 netlist,passthrough_power.rst
test_mode_gate,GDS with seal ring and fill,0.123,0,0.086,33,n/a,n/a,sign-off (slack clocks electrical; vid_clk port skew 0.81 fails) and make power (idle 10.1%; pass-through 44.0 and 45.9%),passthrough_power.rst
test_mode_gate_capture_moves,GDS with seal ring and fill,0.123,0,0.026,28,n/a,n/a,sign-off (slack clocks electrical; vid_clk port skew 1.52 fails),passthrough_power.rst
release_2.0_rtl_first_layout,GDS with seal ring and fill,0.202,0,0.092,15,n/a,n/a,sign-off (slack clocks electrical; all pass; port skew 0.582) and make power (idle 11.0%; pass-through 44.6 and 46.4%),release_2.0.rst
control_bit_at_data_6,GDS with seal ring and fill,0.120,0,0.022,21,n/a,n/a,sign-off (slack clocks electrical; vid_clk port skew 0.867 fails),release_2.0.rst
control_bit_at_its_pad,GDS with seal ring and fill,0.175,0,0.050,20,n/a,n/a,sign-off (slack clocks electrical; vid_clk port skew 0.836 fails),release_2.0.rst
ram_columns_on_gcells,global route,n/a,n/a,n/a,20,n/a,n/a,flow global-route judge,global_route_overflow.rst
straps_out_of_lane,global route,n/a,n/a,n/a,8,n/a,n/a,flow global-route judge,global_route_overflow.rst
straps_and_control_bit,GDS with seal ring and fill,0.186,0,0.022,9,n/a,n/a,sign-off (slack clocks electrical; vid_clk port skew 0.613 fails) and make power (idle 10.9%; pass-through 44.0 and 46.9%),release_2.0.rst
gates_at_free_centre,ECO (stopped: a hold buffer legalized 94 um away),n/a,n/a,n/a,18,n/a,n/a,flow global-route judge; 4 threads,release_2.0.rst
release_2.0,GDS with seal ring and fill,0.179,0,0.134,11,0,848214,sign-off (whole run; SIGNOFF PASS),release_2.0.rst
eco1_limit,functional ECO on release 2.0's final database (GDS with seal ring and fill),0.179,0,0.134,11 (none added),0,848610,sign-off of mci_chip_eco1 on the ECO layout (all but the function checks and the decks; goals partial) at 1dbaf9a,eco1.rst
release_2.1_side_by_side,make signoff from a clean clone at 8b2ab01,0.179,0,0.134,11,0,848606,sign-off of mci_chip_eco1 (whole run; SIGNOFF PASS 31); mci_chip's sign-off stopped by the kernel for want of memory,release_2.1.rst
release_2.1_sequential,make signoff from a clean clone at a360577 (ECO sign-off stopped unfinished),0.179,0,0.134,11,0,848214,sign-off of mci_chip (whole run; SIGNOFF PASS 29),release_2.1.rst
release_2.1,make signoff from a clean clone at 7f7d65b (tag v2.1),0.179,0,0.134,11,0,848606,sign-off of mci_chip (whole run; SIGNOFF PASS 29) then of mci_chip_eco1 (whole run; SIGNOFF PASS 31); figures of mci_chip_eco1,release_2.1.rst
eco2_trial_1,spare-cell trial layout (82 groups; no guard; no noise mend),0.17944,0,0.135,none added,0,n/a,partial sign-off of mci_chip_eco2 (frozen failed on the spare flops alone; goals not judged),eco2.rst
eco2_trial_2,spare-cell trial layout (85 groups; guard; noise mend),0.179,0,0.135,none added,0,n/a,partial sign-off of mci_chip_eco2 (all run passed; stopped in routing),eco2.rst
eco2_spares,spare-cell groups on release 2.1's final database (GDS with seal ring and fill),0.179,0,0.135,none added,0,873788,the stage's own timing on its extracted layout at d71357d; sign-off in release_2.2.rst,eco2.rst
release_2.2,make signoff from a clean clone at d71357d (tag v2.2),0.179,0,0.135,11 (none added),0,873788,sign-off of mci_chip_eco2 (whole run; SIGNOFF PASS 31),release_2.2.rst
release_3.0_first,layout of the mended sources at aebd0e0 (GDS with spares),0.247,0,0.101,9,0,n/a,the electrical ECO and spare stage on their extraction; partial sign-off of mci_chip_eco2 stopped after 10 minutes (port skew 1.26 ns and pad slew 1.244 ns failed; mutants 25 of 30),release_3.0.rst
release_3.0_second,layout of the mended sources at 7ad9297,n/a,n/a,n/a,n/a,n/a,n/a,stopped at the floorplan check: the scan input buffers unconnected to the power grid (row orientation),release_3.0.rst
release_3.0_third,make gds and make eco2-gds at b331863 in the working build (GDS with spares),0.300,0,0.101,25 (judge; 9 by the router),0,871549,sign-off of mci_chip_eco2 (whole run; 27 checks passed; clocks failed on vid_clk port skew 0.691 ns; drc goals faults record not judged: the run did not finish),release_3.0.rst
release_3.0_clocks,make gds at 2bbb37d in the working build (layout without spares),0.290,0,0.100,27 (judge; 6 by the router),0,n/a,sign-off of mci_chip with --only clocks and slack (clocks 18 of 18: vid_clk port skew 0.425 ns at slow; slack 51 of 51); make noise on the same layout: the spi_cs_n pad net 0.64 of the supply at slow and below the warning at typical and fast with the spacing rule,release_3.0.rst
release_3.0_working_signoff,make signoff at 2bbb37d in the working build (GDS with spares; the DEFs of the final layout),0.290,0,0.100,27 (judge; 6 by the router),0,n/a,whole sign-off of mci_chip_eco2 stopped after its clocks check failed on the pending row of the port skew (nothing failed under it; the list is read at the start); a restart with the row removed was stopped once the clean clone run began,release_3.0.rst
release_3.0,make signoff from a clean clone at 3fb429b (layout built there from empty at 2bbb37d; GDS with spares),0.290,0,0.100,27 (judge; 6 by the router),0,882334,sign-off of mci_chip_eco2 (whole run; SIGNOFF PASS 31),release_3.0.rst
release_3.1_hold,make gds from the clock tree at the hold-repair change alone in the working build (layout without spares; whole route after the repairs without its second hold repair),0.296,0,0.101,20 (judge; 7 by the router's first route),0,n/a,the flow's electrical ECO on its own extraction (setup 0.2961 ns at slow; hold 0.1007 ns in every mode),release_3.1.rst
release_3.1_judge,make gds from the clock tree with the input pad buffers in the working build (stopped by the judge of global routing),n/a,n/a,-0.066,6 (judge),n/a,n/a,the judge of global routing on its routes: fast hold -0.066 ns on a RAM's write data and -0.013 ns on u_fifo_vector after the whole route,release_3.1.rst
release_3.1_working,make gds and make eco2-gds from the clock tree at 9fa4c90 in the working build (GDS with spares),0.299,0,0.100,6 (judge; 10 by the router's first route),0,n/a,sign-off of mci_chip_eco2 with --only slack clocks electrical (all passed); make eco2-noise passed at every corner; make eco2-power: idle 11.3%,release_3.1.rst
release_3.1,whole sign-off in a clean clone at 1f3c165 on the working build's layouts (the same DEFs as an empty build of that commit; GDS with spares),0.299,0,0.100,6 (judge; 10 by the router's first route),0,877444,sign-off of mci_chip_eco2 (whole run; SIGNOFF PASS 31),release_3.1.rst
counter_clear_mutants,make bench-rtl RUNS=conflicts at 59f53ff on the RTL and on three copies with one clear value changed in perf_counter.v (RTL only),n/a,n/a,n/a,n/a,n/a,n/a,the project bench: BENCH PASS on the RTL; all three changed copies fail with a counter read of 1 or 10 against 0,counter_clear.rst
counter_clear_ci,make ci from a clean clone with an empty HOME at 59f53ff and be4e4b0 (RTL and placement only),n/a,n/a,n/a,n/a,n/a,n/a,sign-off's function checks passed (bench runs 57 and 52 s in all; over the advised 40 s),counter_clear.rst
