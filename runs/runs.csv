run,rtl,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,record
s1-l3,RLS engine before 30e494e,synthesis,,,,,,930248,72445,runs/synth-lanes.rst
s1-l4,RLS engine before 30e494e,synthesis,,,,,,1004329,82413,runs/synth-lanes.rst
s1-l5,RLS engine before 30e494e,synthesis,,,,,,1052396,84355,runs/synth-lanes.rst
s1-l6,RLS engine before 30e494e,synthesis,,,,,,1137827,94413,runs/synth-lanes.rst
p1,RLS engine before 30e494e,detailed placement,-25.18,-39951.55,-0.65,14644 (scratch global route),,1052396,84355,runs/place-1.rst
f1,30e494e,floorplan (stopped),,,,,,,,runs/floorplan-f1.rst
f2,30e494e,floorplan,,,,,,,,runs/floorplan-f2.rst
s2-l3,30e494e,synthesis,,,,,,958005,72599,runs/synth-lanes.rst
s2-l4,30e494e,synthesis,,,,,,1018069,84258,runs/synth-lanes.rst
s2-l5,30e494e,synthesis,,,,,,1112481,93700,runs/synth-lanes.rst
s2-l6,30e494e,synthesis,,,,,,1189263,101316,runs/synth-lanes.rst
ci-126ba55,126ba55,global placement (make ci),-184.40 (before repair),,,,,1258929 (after placement),93700,runs/place-2.rst
p2,8a8dc5a,placement repair,-19.10,-28085.65,,,,,93700,runs/place-2.rst
