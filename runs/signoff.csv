name,figure,value
seosan_mtb,cell_area_um2,9696.56
seosan_mtb,core_area_um2,25728.3
seosan_mtb,die_area_um2,26431.8
seosan_mtb,hold_slack_ns,0.007867
seosan_mtb,period_ns,0.889
seosan_mtb,setup_slack_ns,0.027566
seosan_mtb,synth_cells,57160
