name,figure,value
xbar_slice,cell_area_um2,12982.9
xbar_slice,core_area_um2,53569
xbar_slice,die_area_um2,55706.6
xbar_slice,hold_slack_ns,0.011511
xbar_slice,period_ns,0.9412
xbar_slice,setup_slack_ns,0.05357
xbar_slice,wire_length_um,1.03701e+06
