# Top level: floorplan, placement, floorplan check and pictures of sce

TOP_DIR := build/flow/sce

.PHONY: floorplan-top place-top scan-top cts-top grt-top route-top eco-top gds-top check-floorplan-top images-top

floorplan-top: synth-top floorplan-tile
	$(STAGE) sce floorplan

# Placement times the paths into the tiles on the tile's views, which also
# join its key: made without them (as a clean make -j2 did, while the tile
# was routed), the placement would differ from any later make's.
place-top: floorplan-top tile-views
	$(STAGE) sce place

scan-top: place-top
	$(STAGE) sce scan

cts-top: scan-top tile-views
	$(STAGE) sce cts

grt-top: cts-top
	$(STAGE) sce grt

route-top: grt-top
	$(STAGE) sce route

# Hold repair on the routed top, in the four sessions of the tile's ECO
eco-top: route-top
	$(STAGE) sce extract
	$(STAGE) sce eco_repair
	$(STAGE) sce eco_route
	$(STAGE) sce eco

gds-top: eco-top gds-tile
	$(STAGE) sce gds

# On the floorplan, the last stage of the top that CI builds
check-floorplan-top: floorplan-top
	FLOW_BLOCK=sce FLOW_CHECK_DB=$(TOP_DIR)$(VARIANT_SUFFIX)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The GUI renders off screen for the pictures
images-top: place-top
	for stage in 2_floorplan:sce_floorplan 3_place:sce_place; do \
	    QT_QPA_PLATFORM=offscreen FLOW_BLOCK=sce FLOW_STAGE=images FLOW_OUT=$(TOP_DIR) \
	        FLOW_PICTURE_STAGE=$${stage%%:*} FLOW_PICTURE=runs/$${stage##*:}.png \
	        $(OPENROAD) flow/sce/images.tcl > $(TOP_DIR)/logs/images.log 2>&1 \
	        || { tail -n 20 $(TOP_DIR)/logs/images.log; exit 1; }; \
	done

# Pictures of both routed levels for the run records, drawn from their GDS
.PHONY: layout-images
layout-images:
	$(PYTHON_EXE) scripts/layout_png.py build/flow/sce_tile/eco.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/sce_tile_route.png 1000
	$(PYTHON_EXE) scripts/layout_png.py build/flow/sce/eco.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/sce_route.png 1200
