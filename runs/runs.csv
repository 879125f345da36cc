run,stage,clock,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-1,synthesis,core_clk,-75,,,,,19134,99794,first_synthesis.rst
place-1,placement,core_clk,-64.0,-552.2,,0.099,,,121215,first_synthesis.rst
place-2,placement,core_clk,-38.8,-204.5,26.8,0.099,,22238,122174,first_synthesis.rst
place-2,placement,cfg_clk,314.6,0,,,,,,first_synthesis.rst
place-2,placement,cli_clk,364.1,0,,,,,,first_synthesis.rst
place-2,placement,line_clk,271.4,0,,,,,,first_synthesis.rst
cts-1,clock tree,core_clk,-493.6,-2406018.1,,,,,,first_clock_tree.rst
synth-2,synthesis,core_clk,1,,,,,19232,101830,placement_repair.rst
place-3,placement,core_clk,-181.5,-5530.7,,0.099,,,,placement_repair.rst
cts-2,clock tree,core_clk,-257.0,-1392261.2,10.0,,,,,first_clock_tree.rst
synth-3,synthesis,core_clk,3,,,,,19160,99965,placement_repair.rst
place-4,placement,core_clk,31.3,0,,0.099,,22434,122352,placement_repair.rst
place-5,placement,core_clk,40.3,0,28.9,0.0995,,22491,122720,placement_repair.rst
place-5,placement,cfg_clk,263.7,0,,,,,,placement_repair.rst
place-5,placement,cli_clk,399.8,0,,,,,,placement_repair.rst
place-5,placement,line_clk,245.2,0,,,,,,placement_repair.rst
place-6,placement,core_clk,62.7,0,,,,,,clock_trunk.rst
cts-3,clock tree,core_clk,-76.4,,7.5,,,17981,,clock_trunk.rst
cts-4,clock tree,core_clk,2.9,,15.1,,,17735,,clock_trunk.rst
cts-5,clock tree,core_clk,6.0,,15.0,,,17836,,clock_trunk.rst
cts-6,clock tree,core_clk,6.0,,15.1,,,17877,,clock_trunk.rst
route-1,global route,core_clk,,,,7684,62971,,,first_route.rst
route-2,global route,core_clk,34.1,,15.1,9,,,,first_route.rst
route-3,global route,core_clk,16.7,,15.0,79,,,,first_route.rst
route-4,global route,core_clk,16.4,,15.0,5,,,,first_route.rst
route-5,global route,core_clk,2.8,,14.8,148,,,,first_route.rst
route-6,global route,core_clk,2.8,,14.8,5,,,,first_route.rst
route-7,detailed route,core_clk,66.0,,15.8,7,1795,17980,,first_route.rst
final-1,final,core_clk,110.4,,15.6,,1795,17980,,first_route.rst
signoff-1,sign-off,core_clk,-51.2,,-114.1,,1829,,,first_signoff.rst
place-7,placement,core_clk,47.4,0,,,,17718,71098,landing_checks.rst
place-7,placement,cfg_clk,370.2,0,,,,,,landing_checks.rst
place-7,placement,cli_clk,413.4,0,,,,,,landing_checks.rst
place-7,placement,line_clk,228.0,0,,,,,,landing_checks.rst
synth-4,synthesis,core_clk,4,,,,,15335,71098,clock_repair.rst
cts-7,clock tree,core_clk,3.8,,-2.6,,,18224,,clock_repair.rst
route-8,detailed route,core_clk,75.4,,16.1,25,1505,18117,,clock_repair.rst
final-2,final,core_clk,100.6,,16.0,,1505,18117,,clock_repair.rst
signoff-2,sign-off,core_clk,90.4,,-268.4,,,,,clock_repair.rst
cts-8,clock tree,core_clk,3.8,,-2.6,,,18224,,clock_repair.rst
route-9,detailed route,core_clk,52.2,,16.1,25,1489,18255,,clock_repair.rst
final-3,final,core_clk,64.8,,16.0,,1489,18255,,clock_repair.rst
signoff-3,sign-off,core_clk,60.9,,-165.8,,,,,clock_repair.rst
trial-1,final,core_clk,-390.9,,14.6,,,,,routing_and_hold.rst
trial-2,global route,core_clk,-155.3,,-11.0,,,,,routing_and_hold.rst
trial-3,final,core_clk,-143.7,,9.5,,,,,routing_and_hold.rst
trial-4,final,core_clk,13.0,,10.1,,,,,routing_and_hold.rst
signoff-4,sign-off,scan_clk,,,-47.2,,,,,routing_and_hold.rst
trial-5,detailed route,core_clk,,,,,155,,,routing_and_hold.rst
synth-5,synthesis,core_clk,,,,,,15352,71349,rtl_freeze.rst
place-8,placement,core_clk,86.5,0,,,,17735,,routing_and_hold.rst
place-8,placement,cfg_clk,312.7,0,,,,,,routing_and_hold.rst
place-8,placement,cli_clk,414.2,0,,,,,,routing_and_hold.rst
place-8,placement,line_clk,244.7,0,,,,,,routing_and_hold.rst
cts-9,clock tree,core_clk,2.4,,-18.9,,,18078,,routing_and_hold.rst
route-10,detailed route,core_clk,-41.3,,8.4,11,0,18164,,routing_and_hold.rst
final-4,final,core_clk,15.2,,7.1,,0,18164,87178,routing_and_hold.rst
final-4,final,cfg_clk,193.5,,16.9,,,,,routing_and_hold.rst
final-4,final,cli_clk,283.9,,15.8,,,,,routing_and_hold.rst
final-4,final,line_clk,174.8,,15.6,,,,,routing_and_hold.rst
signoff-5,sign-off,core_clk,18.7,,-98.8,,0,18164,87178,routing_and_hold.rst
trial-6,sign-off,scan_clk,,,-86.9,,0,,,routing_and_hold.rst
final-5,final,core_clk,21.9,,10.6,,0,18209,87244,routing_and_hold.rst
mut-2,mutants,,,,,,,,,bench_and_mutants.rst
signoff-7,sign-off,core_clk,39.5,,-96.8,,0,18209,87244,routing_and_hold.rst
signoff-8,sign-off,scan_clk,8.8,,-252.1,,0,,,shift_balance.rst
trial-7,sign-off,scan_clk,8.7,,-125.3,,,,,shift_balance.rst
final-6,final,core_clk,19.4,,12.3,,28,,,shift_balance.rst
trial-8,sign-off,core_clk,36.6,,3.2,,60,,,shift_balance.rst
final-7,final,core_clk,19.3,,19.8,,0,18203,87780,shift_balance.rst
signoff-9,sign-off,core_clk,36.8,,3.3,,0,18203,87780,shift_balance.rst
final-8,final,core_clk,19.3,,19.8,16,0,18203,87780,handoff.rst
audit-1,sign-off,,,,,,,,,signoff_10.rst
cts-7,clock tree,core_clk,,,,,,,,clock_trunk.rst
cts-8,clock tree,core_clk,,,,,,,,clock_trunk.rst
cts-9,clock tree,core_clk,,,,,,,,clock_trunk.rst
cts-10,clock tree,core_clk,,,,,,,,clock_trunk.rst
cts-11,clock tree,core_clk,,,,,,,,clock_trunk.rst
route-10,global route,core_clk,,,,5195,,,,repair_stage.rst
route-11,global route,core_clk,,,,11001,,,,repair_stage.rst
route-12,route,core_clk,,,,3,83,,,repair_stage.rst
final-9,final,core_clk,44.6,,15.9,3,42,,,repair_stage.rst
route-13,route,core_clk,-193.6,,-35.5,40,,,,repair_stage.rst
bench-10,bench,,,,,,,,,rtl_freeze.rst
mut-4,mutants,,,,,,,,,bench_and_mutants.rst
route-14,route,core_clk,-83.9,,-17.7,33,136,,,repair_stage.rst
route-15,global route,core_clk,,,,56,,,,repair_stage.rst
route-16,global route,core_clk,,,,8016,,,,repair_stage.rst
route-17,route,core_clk,-89.3,,-15.6,22,2,,,repair_stage.rst
route-18,route,core_clk,-27.6,,-8.3,13,645,,,repair_stage.rst
route-19,route,core_clk,,,,16,10,,,repair_stage.rst
final-11,final,core_clk,-16.7,,13.1,16,0,,,repair_stage.rst
final-13,final,core_clk,-15.9,,19.7,28,0,,,repair_stage.rst
final-14,final,core_clk,10.5,,18.2,28,0,18273,,clock_trunk.rst
final-15,final,core_clk,-71.2,,19.7,28,0,,,repair_stage.rst
route-20,global route,core_clk,,,,542,,,,repair_stage.rst
final-16,final,core_clk,10.2,,12.2,9,0,,,repair_stage.rst
final-17,final,core_clk,10.4,,12.2,9,0,,,repair_stage.rst
final-18,final,core_clk,1.7,,1.6,182,0,18348,,clock_trunk.rst
signoff-10,sign-off,core_clk,4.1,,-38.3,182,0,12172,90091,signoff_10.rst
icg-1,probe,core_clk,,,-38.3,,,,,signoff_reading.rst
ext-1,probe,core_clk,,,-38.3,,,,,signoff_reading.rst
final-20,repair (stopped),core_clk,,,,73,412,,,signoff_reading.rst
final-21,final,core_clk,-18.3,,4.9,73,0,18347,,signoff_reading.rst
signoff-11,sign-off,core_clk,12.3,,2.2,73,0,12171,89786,signoff_reading.rst
mut-5,mutants,,,,,,,,,signoff_reading.rst
timing-1,final,core_clk,-18.3,,-15.9,73,0,18347,,signoff_reading.rst
timing-2,final,core_clk,12.3,,5.1,73,0,18347,,signoff_reading.rst
probe-1,gate probe,,,,,,,,,bench_and_mutants.rst
mutproof-1,mutant proofs,,,,,,,,,bench_and_mutants.rst
signoff-12,sign-off,core_clk,12.3,,2.2,73,0,12171,89786,signoff_reading.rst
timing-3,clock tree,,,,,,,,,signoff_reading.rst
probe-2,gate probe,,,,,,,,,bench_and_mutants.rst
model-trial-1,model check,,,,,,,,,handoff.rst
route-24,route,core_clk,,,,73,1369,,,repair_stage.rst
cts-23,clock tree,core_clk,,,,,,,,clock_trunk.rst
route-25,route,core_clk,,,,0,1210,,,repair_stage.rst
route-26,route,core_clk,-82.6,,,5,697,,,repair_stage.rst
route-27,route,,3.7,,,2,65,,,repair_stage.rst
route-28,route,core_clk,,,,0,150,,,repair_stage.rst
route-29,route,,-31.3,,,,163,,,clock_trunk.rst
route-30,route,core_clk,,,,,129,,,clock_trunk.rst
final-22,final,core_clk,17.2,,5.3,0,0,,,repair_stage.rst
so-1,sign-off,,18.5,,5.0,,,,,repair_stage.rst
signoff-13,sign-off,core_clk,18.5,,5.0,0,0,12300,91513,signoff_13.rst
signoff-14,sign-off,core_clk,18.5,,5.0,0,0,12300,91513,signoff_13.rst
eco-1,clock ECO,core_clk,-26.2,,,,0,,,clock_trunk.rst
eco-2,clock ECO,core_clk,12.9,,,,0,,,clock_trunk.rst
cts-31,clock tree,core_clk,35.2,,-21.9,,,,,clock_trunk.rst
route-31,global route,,,,,1,,,,clock_trunk.rst
cts-32,clock tree,core_clk,18.5,,-22.1,,,,,clock_trunk.rst
route-32,global route,,,,,2,,,,clock_trunk.rst
spread-1,global route,,,,,1,,,,clock_trunk.rst
cts-33,clock tree,core_clk,13.5,,-21.6,,,,,clock_trunk.rst
route-33,route,core_clk,34.1,,8.5,0,0,,,clock_trunk.rst
eco-3,clock ECO,core_clk,62.9,,,0,0,,,clock_trunk.rst
final-23,final,core_clk,62.9,,5.1,0,0,18390,90247,clock_trunk.rst
gatesim-1,sign-off,,,,,,,,,bench_and_mutants.rst
signoff-15,sign-off,core_clk,69.1,,5.1,0,0,12214,90247,signoff_15.rst
place-fast-1,placement,core_clk,56.4,0,,,,,,speed_grade.rst
cts-fast-1,clock tree,core_clk,-6.8,-6.8,,,,,,speed_grade.rst
route-fast-1,route,core_clk,,,,1,,,,south_corner.rst
route-34,route,core_clk,,,,1,,,,south_corner.rst
route-35,route,core_clk,,,,134,,,,south_corner.rst
route-36,route,core_clk,,,,40,,,,south_corner.rst
route-37,route,core_clk,,,,1,,,,south_corner.rst
route-38,route,core_clk,,,,1,,,,south_corner.rst
route-39,route,core_clk,34.1,,8.5,0,0,,,south_corner.rst
route-fast-2,route,core_clk,-60.8,,-11.6,1,1043,,,speed_grade.rst
final-fast-1,final,core_clk,9.8,,5.6,0,0,18403,89284,speed_grade.rst
signoff-16,sign-off,core_clk,69.1,,5.1,0,0,12214,90247,signoff_16.rst
signoff-fast-1,sign-off,core_clk,9.0,,5.0,0,0,12227,89284,signoff_16.rst
signoff-fast-2,sign-off,core_clk,9.0,,5.0,0,0,12227,89284,signoff_16.rst
synth-6,synthesis,core_clk,3,,,,,15381,71368,rtl_repairs.rst
synth-fast-1,synthesis,core_clk,2,,,,,15381,71085,rtl_repairs.rst
final-24,final,core_clk,66.9,,5.9,1,0,18458,90124,rtl_repairs.rst
final-fast-2,final,core_clk,13.4,,5.2,1,0,18339,88593,rtl_repairs.rst
final-25,final,core_clk,60.1,,5.6,1,0,18458,90113,rtl_repairs.rst
bench-11,bench,,,,,,,,,rtl_repairs.rst
signoff-17,sign-off,core_clk,59.1,,5.5,1,0,12282,90113,signoff_17.rst
signoff-fast-3,sign-off,core_clk,12.7,,5.2,1,0,12163,88593,signoff_17.rst
bench-12,bench,,,,,,,,,fault_tests.rst
tests-1,sign-off,,,,,,,,,fault_tests.rst
tests-fast-1,sign-off,,,,,,,,,fault_tests.rst
