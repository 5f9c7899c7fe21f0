# Close-up picture of functional change 1

FIX_PICTURE := $(FIX_BUILD)/fix1_change.png

.PHONY: fix1-picture

fix1-picture: $(FIX_PICTURE)

# Draw the changed cells and wires. The base DEF stays out of the
# prerequisites, so that its rule cannot rebuild the base layout here.
$(FIX_PICTURE): $(FIX_BUILD)/6_final.def $(FIX_CHANGE_LIST) $(LAYOUT_FLOW)/change_picture.py
	@echo "fix1: drawing $@"
	klayout -zz -r $(LAYOUT_FLOW)/change_picture.py -rd def_file=$(FIX_BUILD)/6_final.def \
	  -rd base_def_file=$(BUILD)/6_final.def -rd changes=$(FIX_CHANGE_LIST) -rd png_file=$@ \
	  -rd "lef_files=$(KIT_LEFS)" -rd width=1600
