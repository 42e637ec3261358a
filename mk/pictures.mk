PICTURES_BUILD ?= build/pictures
LAYOUT_PICTURE ?= $(PICTURES_BUILD)/layout_final.png
LAYOUT_PICTURE_ODB ?= $(HB_RESULTS)/$(HB_VARIANT)/6_final.odb
LAYOUT_PICTURE_WIDTH ?= 460
LAYOUT_PICTURE_RUN ?=
PICTURES_TIME_LIMIT ?= 600

LAYOUT_PICTURE_FILE = $(abspath $(LAYOUT_PICTURE))
LAYOUT_PICTURE_DRAWN = $(basename $(LAYOUT_PICTURE_FILE))_drawn.png
LAYOUT_PICTURE_LOG = $(abspath $(PICTURES_BUILD))/$(notdir $(basename $(LAYOUT_PICTURE_FILE))).log

.PHONY: layout-picture

# The layout is drawn at twice the width, then scaled down to 32 colours,
# because a full-colour PNG of the routed wires is about four times too large
# for the README.
layout-picture:
	@test -r "$(LAYOUT_PICTURE_ODB)" || { echo "layout picture: cannot read LAYOUT_PICTURE_ODB=$(LAYOUT_PICTURE_ODB)"; exit 1; }
	@command -v openroad > /dev/null || { echo "layout picture: openroad is not installed"; exit 1; }
	@command -v convert > /dev/null || { echo "layout picture: ImageMagick's convert is not installed"; exit 1; }
	@mkdir -p $(dir $(LAYOUT_PICTURE_FILE)) $(PICTURES_BUILD)
	@rm -f $(LAYOUT_PICTURE_DRAWN)
	@QT_QPA_PLATFORM=offscreen HB_PNG_DB=$(abspath $(LAYOUT_PICTURE_ODB)) HB_PNG_FILE=$(LAYOUT_PICTURE_DRAWN) \
	  HB_PNG_WIDTH=$$(( $(LAYOUT_PICTURE_WIDTH) * 2 )) timeout $(PICTURES_TIME_LIMIT) \
	  openroad -gui -exit -no_init -no_splash -no_settings -threads 2 $(HB_ROOT)/flow/scripts/layout_final.tcl \
	  > $(LAYOUT_PICTURE_LOG) 2>&1; \
	status=$$?; \
	[ $$status -ne 124 ] || { echo "layout picture: ran past $(PICTURES_TIME_LIMIT) s"; exit 1; }; \
	error=$$(grep -E -m 1 '^\[(ERROR|CRITICAL) |^Error' $(LAYOUT_PICTURE_LOG)); \
	[ -z "$$error" ] || { echo "layout picture: $$error"; exit 1; }; \
	[ $$status -eq 0 ] && [ -s $(LAYOUT_PICTURE_DRAWN) ] && tail -n 1 $(LAYOUT_PICTURE_LOG) | grep -q '^layout picture: drew ' || \
	  { echo "layout picture: failed, see $(LAYOUT_PICTURE_LOG)"; exit 1; }
	@convert $(LAYOUT_PICTURE_DRAWN) -resize $(LAYOUT_PICTURE_WIDTH) -dither None -colors 32 +profile "*" \
	  -set comment "drawn by flow/scripts/layout_final.tcl from $(notdir $(LAYOUT_PICTURE_ODB))$(if $(LAYOUT_PICTURE_RUN), of run $(LAYOUT_PICTURE_RUN))" \
	  -define png:exclude-chunks=date,time PNG8:$(LAYOUT_PICTURE_FILE)
	@rm $(LAYOUT_PICTURE_DRAWN)
	@echo "layout picture: wrote $(LAYOUT_PICTURE) ($$(identify -format '%w x %h' $(LAYOUT_PICTURE_FILE)) px, $$(stat -c %s $(LAYOUT_PICTURE_FILE)) bytes)"
