run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,source,record
001,drb_subch,cts,+80.4,0,-267.6,,,2723.5,flow (placement wires; default tree from the ports),001_subch_clock_tree.rst
002,drb_subch,cts,+156.3,0,+10.0,,,2579.4,flow (placement wires; designed LVT trees),001_subch_clock_tree.rst
003,drb_subch,final,+195.3,0,-76.5,0,0,2600.7,sign-off timing and layout,002_subch_first_signoff.rst
004,drb_subch,final,+77.2,0,+6.9,0,0,2621.4,sign-off timing and layout,003_subch_port_buffers.rst
005,drb_subch,final,+75.0,0,+8.4,0,0,2624.0,sign-off timing and layout,003_subch_port_buffers.rst
006,drb_subch,final,+84.0,0,+4.9,0,0,2622.5,sign-off whole run,004_subch_reset_branch.rst
007,drb_subch,final,+76.4,0,+7.8,0,0,2625.4,sign-off timing and layout (recorded),004_subch_reset_branch.rst
008,drb_subch,final,+76.4,0,+7.8,0,0,2625.4,sign-off whole run,004_subch_reset_branch.rst
