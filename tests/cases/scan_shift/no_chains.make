# expect: absent.chains is missing
SCAN_TILE_CHAINS=tests/cases/scan_shift/absent.chains
