# SCAN FLOPS
# Every flop becomes its scan twin while the netlist is turned into a database.
# scan_replace fails once a power grid exists, and it rebuilds each flop, which
# leaves the constraints already read pointing at cells that are gone, so the
# floorplan reads the SDC afresh. The chains are stitched after global
# placement (scan_stitch.tcl).
scan_replace
