# Synthesis of both levels and the tile's flow

STAGE := tclsh flow/lib/stage.tcl
FLOW_THREADS ?= 6
export FLOW_THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
TILE_DIR := build/flow/sce_tile

.PHONY: synth-tile floorplan-tile gpl-tile place-tile scan-tile cts-tile grt-tile route-tile eco-tile selftest-eco gds-tile tile-views tile-view-slow tile-view-typical tile-view-fast synth-top ci-flow check-floorplan-tile image-tile

synth-tile:
	$(STAGE) sce_tile synth

floorplan-tile: synth-tile
	$(STAGE) sce_tile floorplan

gpl-tile: floorplan-tile
	$(STAGE) sce_tile gpl

place-tile: gpl-tile
	$(STAGE) sce_tile place

scan-tile: place-tile
	$(STAGE) sce_tile scan

cts-tile: scan-tile
	$(STAGE) sce_tile cts

grt-tile: cts-tile
	$(STAGE) sce_tile grt

route-tile: grt-tile
	$(STAGE) sce_tile route

# Slew repair on the routed tile: parasitics, repair, routing of the changed
# nets and the joined layout, each in a session of its own
eco-tile: route-tile
	$(STAGE) sce_tile extract
	$(STAGE) sce_tile eco_repair
	$(STAGE) sce_tile eco_route
	$(STAGE) sce_tile eco

# The ECO's closing check must fail on a layout with an open net
selftest-eco: eco-tile
	! FLOW_BLOCK=sce_tile FLOW_STAGE=selftest FLOW_OUT=$(TILE_DIR) \
	    $(OPENROAD) tests/cases/eco/open_net.tcl > $(TILE_DIR)/logs/selftest_eco.log 2>&1
	grep "routed layout: open nets" $(TILE_DIR)/logs/selftest_eco.log

gds-tile: eco-tile
	$(STAGE) sce_tile gds

# One corner a session: with several loaded, the fast view would get the
# slow clock-to-output. Each corner is a stage of its own, so that make -j
# runs them side by side.
tile-views: tile-view-slow tile-view-typical tile-view-fast

tile-view-slow tile-view-typical tile-view-fast: tile-view-%: eco-tile
	$(STAGE) sce_tile views_$*

synth-top:
	$(STAGE) sce synth

# The tile through global placement, held to its constraints in both modes
ci-flow: gpl-tile
	for mode in func shift; do \
	    FLOW_BLOCK=sce_tile FLOW_STAGE=ci FLOW_OUT=$(TILE_DIR) FLOW_MODE=$$mode FLOW_CHECK_DB=$(TILE_DIR)/3_gpl.odb \
	        $(OPENROAD) flow/lib/ci_check.tcl > $(TILE_DIR)/logs/ci_$$mode.log 2>&1 \
	        || { tail -n 40 $(TILE_DIR)/logs/ci_$$mode.log; exit 1; }; \
	    tail -n 1 $(TILE_DIR)/logs/ci_$$mode.log; \
	done

# A variant (FLOW_VARIANT) is checked in the folder that stage.tcl gave it
VARIANT_SUFFIX := $(if $(FLOW_VARIANT),.$(FLOW_VARIANT))

check-floorplan-tile:
	FLOW_BLOCK=sce_tile FLOW_CHECK_DB=$(TILE_DIR)$(VARIANT_SUFFIX)/3_gpl.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

# Placed tile for the run records
image-tile:
	FLOW_BLOCK=sce_tile FLOW_STAGE=image FLOW_OUT=$(TILE_DIR) FLOW_IMAGE_STAGE=3_place FLOW_IMAGE_PNG=runs/sce_tile_place.png \
	    xvfb-run -a openroad -gui -no_splash -threads $(FLOW_THREADS) flow/lib/image.tcl
