# expect: absent.v is missing
SCAN_TILE_NETLIST=tests/cases/scan_shift/absent.v
