# the compact outline's floorplan variants beside release 1.4 at placement, as
# the floorplan view and as the estimated congestion (RUDY)
VARIANT_PICTURES = runs/17_variants
VARIANT_RAW = build/variant_pictures
VARIANT_NAMES = release_1_4 plan narrow_channel close_rows
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl

.PHONY: variant-pictures
variant-pictures: $(foreach name,$(VARIANT_NAMES),$(VARIANT_PICTURES)/$(name)_place.png $(VARIANT_PICTURES)/$(name)_rudy.png)

# name, outline, layout folder. The viewer reports a picture that it failed to
# write as a warning only, so the old picture is removed first.
define variant_picture
$(VARIANT_PICTURES)/$(1)_place.png: $(3)/3_place.def scripts/layout_picture.tcl
	@mkdir -p $(VARIANT_RAW)
	rm -f $$@
	FLOW_OUTLINE=$(2) PICTURE_DEF=$$< PICTURE_PNG=$$(abspath $$@) $(DRAW_LAYOUT) \
		> $(VARIANT_RAW)/$(1)_place.log 2>&1 || { tail -5 $(VARIANT_RAW)/$(1)_place.log; exit 1; }
	convert $$@ -strip -colors 32 PNG8:$$@

$(VARIANT_RAW)/$(1)_rudy.png: $(3)/3_place.def scripts/layout_picture.tcl
	@mkdir -p $(VARIANT_RAW)
	rm -f $$@
	FLOW_OUTLINE=$(2) PICTURE_DEF=$$< PICTURE_PNG=$$(abspath $$@) PICTURE_HEATMAP=rudy $(DRAW_LAYOUT) \
		> $(VARIANT_RAW)/$(1)_rudy.log 2>&1 || { tail -5 $(VARIANT_RAW)/$(1)_rudy.log; exit 1; }
endef

$(eval $(call variant_picture,release_1_4,full,build/bp_slice))
$(eval $(call variant_picture,plan,compact,build/bp_slice-compact-plan))
$(eval $(call variant_picture,narrow_channel,compact,build/bp_slice-compact-narrow_channel))
$(eval $(call variant_picture,close_rows,compact,build/bp_slice-compact-close_rows))

# The heat maps share one palette, so that a colour stands for the same
# congestion in all four.
$(VARIANT_RAW)/rudy_palette.png: $(foreach name,$(VARIANT_NAMES),$(VARIANT_RAW)/$(name)_rudy.png)
	convert $^ +append +dither -colors 32 -unique-colors $@

$(VARIANT_PICTURES)/%_rudy.png: $(VARIANT_RAW)/%_rudy.png $(VARIANT_RAW)/rudy_palette.png
	convert $< -strip +dither -remap $(VARIANT_RAW)/rudy_palette.png PNG8:$@

# the routed view of the compact outline's release layout
runs/layout_compact_routed.png: build/bp_slice-compact/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 FLOW_OUTLINE=compact QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > build/picture_compact_routed.log 2>&1
	convert $@ -colors 64 PNG8:$@
