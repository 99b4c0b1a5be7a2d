run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
r1,3_6_place_repair_timing,-1043.3,-66289,0.0,-,-,52664,7307,49.8,r1_first_placement.rst
r2,3_6_place_repair_timing,13.2,0,-0.1,0,-,50234,7075,50.9,r2_placed_timing.rst
ci,3_3_place_gp,-,-,-,-,-,49396,6996,50.6,ci_flow.rst
r3,3_6_place_repair_timing,9.5,0,-0.1,0,-,49534,7010,50.6,r3_no_routability.rst
x4,4_1_cts (stopped),-494.9,-52074.8,-640.0,-,-,-,-,-,x4_stock_tree.rst
r4,4_1_cts,-1.0,-1.3,17.0,-,-,58244,8028,54.3,r4_clock_tree.rst
r4,5_1_grt,0.0,0,20.0,0,-,58319,8034,54.3,r4_clock_tree.rst
r4,5_2_route (stopped in pass 2),-,-,-,0,8171,58319,8034,54.3,r4_clock_tree.rst
x5,4_1_cts (balance_levels trial),3.3,0,19.4,-,-,-,-,-,x5_balance_levels.rst
x6,4_1_cts (branch balance),1.7,0,19.6,-,-,57768,-,54.2,x6_clock_balance.rst
main,3_6_place_repair_timing,9.5,0,-0.1,0,-,49534,7010,50.6,main_first_pass.rst
main,4_1_cts,1.7,0,18.1,-,-,57505,-,54.1,main_first_pass.rst
main,5_1_grt,2.8,0,20.0,0,-,57587,7968,54.1,main_first_pass.rst
main,5_2_route,-,-,-,0,0,57587,7968,54.1,main_first_pass.rst
main,6_final (before ECO; sign-off),-13.9,-13.9,13.7,0,0,57581,7968,54.1,main_first_pass.rst
main-2,3_6_place_repair_timing,10.1,0,-0.0,-,-,49543,-,-,main_second_pass.rst
main-2,5_1_grt,15.7,0,19.5,0,-,58017,-,-,main_second_pass.rst
main-2,5_2_route,-,-,-,0,0,58017,-,-,main_second_pass.rst
main-2,6_final (sign-off),17.8,0,6.0,0,0,58011,8010.19,54.25,main_second_pass.rst
b1,bench (review cases),-,-,-,-,-,-,-,-,b1_review_cases.rst
main-3,3_6_place_repair_timing,10.1,0,-0.0,-,-,49543,-,-,main_third_pass.rst
main-3,5_1_grt,15.7,0,19.5,0,-,58017,-,-,main_third_pass.rst
main-3,5_2_route,-,-,-,0,0,58017,-,-,main_third_pass.rst
main-3,6_final (sign-off),17.8,0,6.0,0,0,58011,8010.19,54.25,main_third_pass.rst
p1,3_6_place_repair_timing,31.7,0,-0.1,-,-,49579,-,-,p1_pin_plan.rst
p1,4_cts,18.6,0,19.4,-,-,57621,-,-,p1_pin_plan.rst
p1,5_1_grt,19.8,0,18.6,0,-,57979,-,-,p1_pin_plan.rst
p1,5_2_route (first pass only),-,-,-,0,18683,57979,-,-,r5_route_markers.rst
x7,3_6_place_repair_timing,29.7,0,-0.1,-,-,49621,-,-,r5_route_markers.rst
x7,5_1_grt,-5.0,-5.0,19.9,0,-,58106,-,-,r5_route_markers.rst
x7,5_2_route (first pass only),-,-,-,0,17895,58106,-,-,r5_route_markers.rst
main-4,3_6_place_repair_timing,31.7,0,-0.1,-,-,49579,-,-,main_fourth_pass.rst
main-4,5_1_grt,19.8,0,18.6,0,-,57979,-,-,main_fourth_pass.rst
main-4,5_2_route,-,-,-,0,0,57979,-,-,main_fourth_pass.rst
main-4,6_final (sign-off),11.6,0,4.8,0,0,57973,8000.02,54.22,main_fourth_pass.rst
main-5,6_final (sign-off; locked planned count 52000),11.6,0,4.8,0,0,57973,8000.02,54.22,main_fifth_pass.rst
