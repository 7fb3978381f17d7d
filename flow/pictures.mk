# Pictures of the hand-off layout and the sign-off IR maps for the documents
# Included by flow/backend.mk, after HANDOFF_DEF and SIGNOFF_OUT are set.

PICTURE_LOGS := $(BACKEND)/pictures
PICTURE_DEF ?= $(HANDOFF_DEF)
PICTURE_DIR := $(if $(filter edec,$(LEVEL)),doc,doc/$(LEVEL))
LAYOUT_PICTURES := $(foreach name,units routed macros clock congestion,$(PICTURE_DIR)/layout_$(name).png)
IR_DIR ?= $(SIGNOFF_OUT)/ir
IR_DEF ?= $(HANDOFF_DEF)
IR_DIE ?=
IR_LABEL ?= $(IR_DIR)

.PHONY: pictures ir-maps

# Both targets read what is there and never ask for the layout to be remade: a prerequisite on the DEF would
# pull in every stage before it whenever a flow script has changed.
# One session draws every layout picture, and the congestion map reruns the global route in it (3 minutes).
pictures:
	@test -f $(PICTURE_DEF) || { echo "pictures: no $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(PICTURE_LOGS) $(PICTURE_DIR)
	sha256sum $(PICTURE_DEF) | tee $(PICTURE_LOGS)/layout.sha256
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_DIR=$(PICTURE_DIR) PICTURE_WIDTH=800 PICTURE_SMALL_WIDTH=440 PICTURE_LOGS=$(PICTURE_LOGS) \
	  $(call run_picture,-gui flow/pictures.tcl,$(PICTURE_LOGS)/pictures.log)
	grep -E "^(units|clock tree|picture):" $(PICTURE_LOGS)/pictures.log
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/png_palette.py -rd files="$(LAYOUT_PICTURES)" \
	  > $(PICTURE_LOGS)/palette.log 2>&1 || { cat $(PICTURE_LOGS)/palette.log; exit 1; }
	cat $(PICTURE_LOGS)/palette.log

# The voltage files may come from an older layout than the hand-off DEF: IR_DIE="W H" (um) then gives that
# layout's outline. The maps are refused when a pin lies off the outline.
ir-maps:
	mkdir -p $(PICTURE_LOGS)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/ir_maps.py -rd ir=$(IR_DIR) -rd out=doc \
	  $(if $(IR_DIE),-rd die="$(IR_DIE)",-rd def=$(IR_DEF)) -rd label="$(IR_LABEL)" \
	  > $(PICTURE_LOGS)/ir_maps.log 2>&1 || { cat $(PICTURE_LOGS)/ir_maps.log; exit 1; }
	cat $(PICTURE_LOGS)/ir_maps.log
