# Sign-off of both levels: the tile first, since the top's run reads its verdict

# The tile's run overlaps the top's tree and routing stages under make -j2,
# and the top's run comes last, alone; each level takes its own job count.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)

# The power ratios' two further windows, each a power-only run of its own
# beside the full run (build/signoff/LEVEL_WINDOW)
POWER_WINDOWS := idle two_tile

.PHONY: signoff signoff-tile signoff-top

# Each level's full run, then its two power-only runs
signoff-tile: gds-tile tile-views
	signoff run signoff/sce_tile.toml -j $(SIGNOFF_TILE_JOBS)
	for window in $(POWER_WINDOWS); do \
	    signoff run signoff/sce_tile.toml --only power -D activity=$$window -D window=$$window \
	        --out build/signoff/sce_tile_$$window -j $(SIGNOFF_TILE_JOBS) || exit 1; \
	done

signoff-top: gds-top signoff-tile
	signoff run signoff/sce.toml -j $(SIGNOFF_TOP_JOBS)
	for window in $(POWER_WINDOWS); do \
	    signoff run signoff/sce.toml --only power -D activity=$$window -D window=$$window \
	        --out build/signoff/sce_$$window -j $(SIGNOFF_TOP_JOBS) || exit 1; \
	done

signoff: signoff-tile signoff-top
