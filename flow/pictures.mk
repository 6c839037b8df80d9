# PICTURES
# The routed block by unit, its clock trees and its global-route congestion,
# each drawn by klayout from what an OpenROAD session reads out of the
# database. A text summary beside each picture gives its figures.
PICTURES_DIR ?= build/pictures

.PHONY: pictures unit-picture clock-picture congestion-picture

pictures: unit-picture clock-picture congestion-picture
unit-picture: $(PICTURES_DIR)/layout_units.png
clock-picture: $(PICTURES_DIR)/clock_tree.png
congestion-picture: $(PICTURES_DIR)/congestion.png

$(PICTURES_DIR):
	mkdir -p $@

# Units
$(PICTURES_DIR)/layout_units.tsv: $(BUILD_DIR)/final.odb $(call src,flow/unit_picture.tcl) | $(PICTURES_DIR)
	PICTURE_DB=$< PICTURE_DATA=$@ $(OPENROAD) -log $(PICTURES_DIR)/layout_units.log flow/unit_picture.tcl

$(PICTURES_DIR)/layout_units.png: $(PICTURES_DIR)/layout_units.tsv $(BUILD_DIR)/synth.v $(call src,flow/unit_picture.py)
	$(PYTHON_EXE) flow/unit_picture.py $< $(BUILD_DIR)/synth.v $@ $(PICTURES_DIR)/layout_units.txt

# Clock trees
$(PICTURES_DIR)/clock_tree.tsv: $(BUILD_DIR)/final.odb $(call src,flow/clock_picture.tcl flow/kit.tcl) | $(PICTURES_DIR)
	PICTURE_DB=$< PICTURE_DATA=$@ $(OPENROAD) -log $(PICTURES_DIR)/clock_tree.log flow/clock_picture.tcl

$(PICTURES_DIR)/clock_tree.png: $(PICTURES_DIR)/clock_tree.tsv $(call src,flow/clock_picture.py)
	$(PYTHON_EXE) flow/clock_picture.py $< $@

# Congestion
$(PICTURES_DIR)/congestion.tsv $(PICTURES_DIR)/congestion_segments.txt &: $(BUILD_DIR)/global_route.odb \
		$(call src,flow/congestion_picture.tcl) | $(PICTURES_DIR)
	PICTURE_DB=$< PICTURE_DATA=$(PICTURES_DIR)/congestion.tsv PICTURE_SEGMENTS=$(PICTURES_DIR)/congestion_segments.txt \
		$(OPENROAD) -log $(PICTURES_DIR)/congestion.log flow/congestion_picture.tcl

$(PICTURES_DIR)/congestion.png: $(PICTURES_DIR)/congestion.tsv $(PICTURES_DIR)/congestion_segments.txt \
		$(call src,flow/congestion_picture.py)
	$(PYTHON_EXE) flow/congestion_picture.py $(PICTURES_DIR)/congestion.tsv $(PICTURES_DIR)/congestion_segments.txt $@ \
		$(PICTURES_DIR)/congestion.txt
