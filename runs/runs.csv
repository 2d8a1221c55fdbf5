run,level,stage,abstract,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
top-place-estimate,kv_write_scheduler,3_place,estimated from the slice floorplan,-613.2,-23680.1,0.4,,,7840.6,runs/top_place_estimate.rst
