run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,notes
place-first-rtl,cc3f159,6_place,0.0415,0.0,0.015,,,,54.12,first RTL with 8-entry FIFOs; ideal clocks; 40802 cells after repair
