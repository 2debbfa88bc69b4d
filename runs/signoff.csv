name,figure,value
l2p_bank,cell_area_um2,4162.66
l2p_bank,core_area_um2,15800.5
l2p_bank,die_area_um2,16905.3
l2p_bank,hold_slack_ns,-0.003606
l2p_bank,period_ns,1.111
l2p_bank,setup_slack_ns,-0.014438
l2p_bank,synth_cells,25163
l2p_bank,wire_length_um,253717
