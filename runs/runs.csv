run,level,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,rtl
part-standin-1,sched_part,2026-12-25,3_place,,,,,,8003,38900,placeholder netlist with the partition's ports and macros
part-standin-keepvt,sched_part,2026-12-25,3_place,,,,,,8048,,placeholder netlist with the partition's ports and macros
part-place-1,sched_part,2026-12-25,3_place,,,,,,7661,,working tree before f5c658c and 9b75c05
part-place-2,sched_part,2026-12-25,3_place,32.5,0.0,-9.5,,,7660,31729,working tree before f5c658c and 9b75c05
top-place-1,rideau_sched,2026-12-25,3_place,17.2,0.0,10.0,,,120138,,working tree before 85ae7be
top-place-2,rideau_sched,2026-12-25,3_place,16.9,0.0,9.9,,,120145,,85ae7be
top-place-3,rideau_sched,2026-12-25,3_place,-87.8,-538.4,10.2,,,120145,,85ae7be
ci-1,sched_part,2026-12-25,3_place,32.5,0.0,-9.5,,,7660,31729,f581acd
classes-6,sched_part,2026-12-25,synthesis,,,,,,6449.2,23897,f581acd with NUM_CLASSES = 6
classes-7,sched_part,2026-12-25,synthesis,,,,,,6705.9,25543,f581acd with NUM_CLASSES = 7
cts-1,sched_part,2026-12-25,4_cts,31.8,0.0,10.1,,,7681,32090,f581acd
grt-1,sched_part,2026-12-25,5_1_grt,24.5,0.0,10.4,7,,7698,32260,f581acd
grt-2,sched_part,2026-12-25,5_1_grt,23.7,0.0,10.2,0,,7698,32245,f581acd
route-1,sched_part,2026-12-25,5_2_route,29.5,0.0,8.8,0,0,7707,32245,f581acd
top-place-4,rideau_sched,2026-12-25,3_place,72.4,0.0,9.8,,,119517,,f581acd with uncommitted top edits (ACM input stage, APB crossing, spine FIFO)
ci-2,sched_part,2026-12-25,3_place,,,,,,7348,,b39a049
ci-3,sched_part,2026-12-25,3_place,74.6,0.0,-9.1,,,7352,29463,b39a049
cts-2,sched_part,2026-12-25,4_cts,33.7,0.0,10.0,,,7374,29802,b39a049
grt-3,sched_part,2026-12-25,5_1_grt,24.7,0.0,10.5,2,,7390,29953,b39a049
route-2,sched_part,2026-12-25,5_2_route,30.4,0.0,6.5,2,0,7398,29953,b39a049
top-place-5,rideau_sched,2026-12-25,3_place,-14.2,-14.2,10.1,,,115220,,b39a049 with uncommitted top edits (ACM input stage, APB crossing, spine FIFO)
top-place-6,rideau_sched,2026-12-25,3_place,28.8,0.0,9.5,,,115218,51403,0b6518a
top-place-7,rideau_sched,2026-12-25,3_place,64.4,0.0,11.2,,,115182,50915,0b6518a
cts-top-1,rideau_sched,2026-12-25,4_cts,57.6,0.0,10.0,,,115232,51526,0b6518a
grt-top-1,rideau_sched,2026-12-25,5_1_grt,105.2,0.0,10.6,56,,116596,67974,0b6518a
final-1,sched_part,2026-12-25,6_final,30.0,0.0,6.5,2,0,7398,29953,b39a049
grt-top-2,rideau_sched,2026-12-25,5_1_grt,32.3,0.0,13.0,,,,,0b6518a
top-route-0,rideau_sched,2026-12-25,6_final,47.5,0.0,11.7,,0,115279,51686,0b6518a
final-2,sched_part,2026-12-25,6_final,46.9,0.0,9.3,0,0,7403,30054,b39a049
top-route-1,rideau_sched,2026-12-25,6_final,95.2,0.0,9.6,3,0,115289,51967,0b6518a
final-3,sched_part,2026-12-25,6_final,46.0,0.0,11.1,0,0,7435,30339,b39a049
top-route-2,rideau_sched,2026-12-25,6_final,120.1,0.0,14.4,5,0,115459,52027,0b6518a
final-4,sched_part,2026-12-25,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
top-route-3,rideau_sched,2026-12-25,6_final,101.5,0.0,4.1,1,0,115308,51088,0b6518a
top-route-4,rideau_sched,2026-12-25,6_final,114.8,0.0,15.8,5,0,115520,54899,0b6518a
top-route-5,rideau_sched,2026-12-25,6_final,34.6,0.0,16.2,3,0,114727,44854,0b6518a
signoff-full-1,sched_part,2026-12-25,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-1,rideau_sched,2026-12-25,6_final,34.6,0.0,16.2,3,0,114727,44854,0b6518a
signoff-full-2,sched_part,2026-12-26,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-2,rideau_sched,2026-12-26,6_final,34.6,0.0,16.2,3,0,114727,44854,0b6518a
signoff-full-3,sched_part,2026-12-26,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-3,rideau_sched,2026-12-26,6_final,34.6,0.0,16.2,3,0,114727,44854,0b6518a
crosstalk-2,rideau_sched,2026-12-26,6_final,61.2,0.0,,,0,,44994,0b6518a
crosstalk-3,rideau_sched,2026-12-26,6_final,76.7,0.0,17.0,,0,114740,44983,0b6518a
review-6,sched_part,2026-12-26,6_final,,,,,,,,b39a049
review-6,rideau_sched,2026-12-26,6_final,,,,,,,,0b6518a
signoff-full-4,sched_part,2026-12-26,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-4,rideau_sched,2026-12-26,6_final,76.7,0.0,17.0,4,0,114740,44983,0b6518a
reset-credit-1,rideau_sched,2026-12-27,bench,,,,,,,,da561ab
signoff-full-5,sched_part,2026-12-27,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-5,rideau_sched,2026-12-27,6_final,62.0,0.0,11.9,63,0,114888,44834,da561ab
crosstalk-4,rideau_sched,2026-12-27,6_final,62.0,0.0,11.9,63,0,114888,44834,da561ab
signoff-full-6,sched_part,2026-12-27,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-6,rideau_sched,2026-12-27,6_final,62.0,0.0,11.9,63,0,114888,44834,da561ab
signoff-full-7,sched_part,2026-12-27,6_final,22.1,0.0,10.7,1,0,7411,30046,b39a049
signoff-full-7,rideau_sched,2026-12-27,6_final,62.0,0.0,11.9,63,0,114888,44834,da561ab
