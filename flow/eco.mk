# The late change as an ECO on the routed slice, from the patched RTL of
# eco/eco.mk. The frozen build is only read.

TC_SLICE_ECO_BUILD := build/eco/tc_slice

# The changed RTL by the change's own file list, or by the frozen list in the
# patched copy while the change has none
TC_SLICE_ECO_SRC ?= build/eco/src
TC_SLICE_ECO_DESIGN := designs/tc_slice_eco.json
ifneq ($(wildcard $(TC_SLICE_ECO_DESIGN)),)
TC_SLICE_ECO_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TC_SLICE_ECO_DESIGN)"))["files"]))')
else
TC_SLICE_ECO_RTL ?= $(addprefix $(TC_SLICE_ECO_SRC)/,$(TC_SLICE_RTL))
endif

# The routed slice before fill is the start: the final stage adds only fill
# to it, and the change is filled again by that stage's own script.
TC_SLICE_ECO_START := $(TC_SLICE_BUILD)/route.odb
TC_SLICE_ECO_FINAL := $(addprefix $(TC_SLICE_ECO_BUILD)/final.,odb def v spef gds)
tc_slice_eco_env = $(tc_slice_clocked_env) BUILD_DIR=$(TC_SLICE_ECO_BUILD)

.PHONY: tc_slice_eco-synth tc_slice_eco-diff tc_slice_eco-route tc_slice_eco-final tc_slice_eco-share \
  tc_slice_eco-picture
tc_slice_eco-synth: $(TC_SLICE_ECO_BUILD)/synth.v
tc_slice_eco-diff: $(TC_SLICE_ECO_BUILD)/change.txt
tc_slice_eco-route: $(TC_SLICE_ECO_BUILD)/route.odb
tc_slice_eco-final: $(TC_SLICE_ECO_FINAL)

# synthesis of the patched RTL with the settings of the frozen one
$(TC_SLICE_ECO_BUILD)/synth.stamp: eco-src FORCE
	@STAMP_TEXT="$(TC_SLICE_VT) $(TC_SLICE_DONT_USE) $(TC_SLICE_ECO_RTL)" \
	  flow/stamp.sh $@ $(TC_SLICE_ECO_RTL) $(TC_SLICE_SDC_ALL) tools/synth.tcl tools/tools.mk

$(TC_SLICE_ECO_BUILD)/synth.v: $(TC_SLICE_ECO_BUILD)/synth.stamp
	$(tc_slice_env) SYNTH_DIR=$(TC_SLICE_ECO_BUILD) SYNTH_LIBS="$(TC_SLICE_LIBS)" SYNTH_LEFS="$(TC_SLICE_LEFS)" \
	  RTL_FILES="$(TC_SLICE_ECO_RTL)" $(call timed,$(TC_SLICE_ECO_BUILD)/synth,$(call SYNTHESIZE,$(TC_SLICE_ECO_BUILD)))

# The netlist change, checked against the share of frozen cells it may
# remove. The routed netlist (route.v beside the start), with the clock
# tree's cells, tells which synthesized nets repair kept.
$(TC_SLICE_ECO_BUILD)/change.txt: $(TC_SLICE_BUILD)/synth.v $(TC_SLICE_ECO_START) $(TC_SLICE_ECO_BUILD)/synth.v \
  flow/eco/netlist_diff.py tests/scan_chains.py
	python3 flow/eco/netlist_diff.py --frozen $(TC_SLICE_BUILD)/synth.v --routed $(TC_SLICE_BUILD)/route.v \
	  --eco $(TC_SLICE_ECO_BUILD)/synth.v --lib $(TC_SLICE_LIBS) $(call asap7_cell_libs,$(TC_SLICE_CLOCK_VT)) \
	  --output $@ --report $(TC_SLICE_ECO_BUILD)/change.report.txt

# the change on the routed slice, which the stage reads as frozen.odb
$(TC_SLICE_ECO_BUILD)/route.stamp: $(TC_SLICE_ECO_START) $(TC_SLICE_ECO_BUILD)/change.txt FORCE
	@flow/stamp.sh $@ $(TC_SLICE_ECO_START) $(TC_SLICE_ECO_BUILD)/change.txt flow/eco/route.tcl \
	  $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_ECO_BUILD)/route.odb: $(TC_SLICE_ECO_BUILD)/route.stamp
	ln -sfn $(abspath $(TC_SLICE_ECO_START)) $(TC_SLICE_ECO_BUILD)/frozen.odb
	$(tc_slice_eco_env) ECO_CHANGE=$(TC_SLICE_ECO_BUILD)/change.txt \
	  $(call timed,$(TC_SLICE_ECO_BUILD)/route,$(call LAYOUT_STAGE,flow/eco/route.tcl,$(LAYOUT_CHECKS_ROUTE)))

# fill, the final database, parasitics and the GDS, by the slice's own final
# stage on the changed database
$(TC_SLICE_ECO_BUILD)/final.stamp: $(TC_SLICE_ECO_BUILD)/route.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_ECO_BUILD)/route.odb flow/tc_slice/finish.tcl $(wildcard flow/lib/finish.tcl) \
	  flow/merge_gds.py $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_ECO_FINAL) &: $(TC_SLICE_ECO_BUILD)/final.stamp
	$(tc_slice_eco_env) $(call timed,$(TC_SLICE_ECO_BUILD)/final,$(call LAYOUT_STAGE,flow/tc_slice/finish.tcl,$(LAYOUT_CHECKS_ROUTE)))
	$(call timed,$(TC_SLICE_ECO_BUILD)/gds,$(MERGE_GDS) -rd def=$(TC_SLICE_ECO_BUILD)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" \
	  -rd gds="$(TC_SLICE_GDS)" -rd top=tc_slice -rd out=$(TC_SLICE_ECO_BUILD)/final.gds)

# share of the frozen instances in place, against the specification's 97%
tc_slice_eco-share: $(TC_SLICE_BUILD)/final.def $(TC_SLICE_ECO_BUILD)/final.def
	python3 flow/eco/check_frozen_share.py $(TC_SLICE_BUILD)/final.def $(TC_SLICE_ECO_BUILD)/final.def \
	  --report $(TC_SLICE_ECO_BUILD)/share.txt

# Picture of the changed region, new cells in the first highlight colour and
# reconnected frozen cells in the second. Highlights are drawn only by the
# viewer's window, which runs offscreen.
# The picture for the documents: make tc_slice_eco-picture
#   TC_SLICE_ECO_PICTURE=doc/images/tc_slice_eco.png TC_SLICE_ECO_PICTURE_WIDTH=250
TC_SLICE_ECO_PICTURE ?= $(TC_SLICE_ECO_BUILD)/eco_region.png
TC_SLICE_ECO_PICTURE_WIDTH ?= 800
tc_slice_eco-picture: $(TC_SLICE_ECO_BUILD)/final.def
	PICTURE_LEFS="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" PICTURE_DEF=$(TC_SLICE_ECO_BUILD)/final.def \
	  PICTURE_CELLS=$(TC_SLICE_ECO_BUILD)/eco.cells.txt PICTURE=$(TC_SLICE_ECO_PICTURE) \
	  PICTURE_WIDTH=$(TC_SLICE_ECO_PICTURE_WIDTH) PICTURE_MARGIN=6 \
	  $(call timed,$(TC_SLICE_ECO_BUILD)/picture,env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/eco/picture.tcl)
