run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
flow,53bb46d,final,+20.7,0,+7.7,0,not run,7103,flow's own timing at SS; MAC_UNITS 2; 47924 cells
flow_mac3,8937df4,place,+36.0,0,-9.1,not run,not run,7304,MAC_UNITS 3 record run; placement only
full1,8937df4,final,+26.6,0,-45.6,0,2616,7103,sign-off: func met at SS TT FF; shift hold fails; bench bug voided function checks
