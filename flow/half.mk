# The half-capacity derivative's slice: the metal version's function with
# eight fakeram7_128x64 SRAMs (eco/half.patch on the metal version's sources,
# build/half/src), synthesized, placed and routed on an outline of its own in
# build/half. Each target tc_slice_half-STAGE runs the level's own target
# tc_slice-STAGE with the version's sources, SRAM, settings and checks.

HALF_BUILD ?= build/half
TC_SLICE_HALF_BUILD := $(HALF_BUILD)/tc_slice
HALF_CONSTRAINTS = $(HALF_SRC)/constraints
TC_SLICE_HALF_SETTINGS ?= flow/tc_slice_half/setup.tcl
TC_SLICE_HALF_MACROS := fakeram7_128x64

# Floorplan check bounds: the utilization window, the islands and the
# distance in um from any row site to the nearest one. The window's floor
# holds for the final layout, since the tree and hold repair add about two
# points after placement, so the level's check reads the final layout unless
# TC_SLICE_HALF_CHECK_STAGE=place asks for the placed one and the upper bound.
HALF_SLICE_UTILIZATION_MIN := 0.50
HALF_SLICE_ISLANDS := 22
HALF_SLICE_DISTANCE := 20
TC_SLICE_HALF_CHECK_STAGE ?= final
half_slice_check = $(if $(filter final,$(TC_SLICE_HALF_CHECK_STAGE)),CHECK_UTILIZATION_MIN=$(HALF_SLICE_UTILIZATION_MIN)) \
  CHECK_SPARES=$(1)/spares.tsv CHECK_SPARE_ISLANDS=$(HALF_SLICE_ISLANDS) CHECK_SPARE_DISTANCE=$(HALF_SLICE_DISTANCE) \
  $(if $(2),CHECK_SPARE_USED=$(2))

TC_SLICE_HALF_VARS = TC_SLICE_BUILD=$(TC_SLICE_HALF_BUILD) TC_SLICE_MACROS=$(TC_SLICE_HALF_MACROS) \
  TC_SLICE_RTL="$(call design_files,designs/tc_slice_half.json)" \
  TC_SLICE_SDC=$(HALF_CONSTRAINTS)/tc_slice_func.sdc \
  TC_SLICE_SDC_ALL="$(addprefix $(HALF_CONSTRAINTS)/,tc_slice_func.sdc tc_slice_shift.sdc tc_slice_interface.sdc)" \
  TC_SLICE_SETTINGS=$(TC_SLICE_HALF_SETTINGS) \
  TC_SLICE_SOURCED="flow/tc_slice_spare/setup.tcl flow/tc_slice_lp/setup.tcl flow/lib/spares.tcl" \
  TC_SLICE_SIGNOFF=signoff/tc_slice_half.toml TC_SLICE_PICTURE_NAME=tc_slice_half \
  TC_SLICE_SPARE_CHECK='$(call half_slice_check,$(TC_SLICE_HALF_BUILD))' TC_SLICE_CHECK_STAGE=$(TC_SLICE_HALF_CHECK_STAGE)

tc_slice_half-%: half-src
	@$(MAKE) --no-print-directory tc_slice-$* $(TC_SLICE_HALF_VARS)

# Picture of the placed slice for the documents, the registers of each unit
# and the spare islands in colour. At 330 pixels a 0.27 um row is about one
# pixel tall, as in the other slices' pictures.
HALF_PICTURE_UNITS := "u_req_port* u_ret_port*" "u_addr_unit* u_directory*" u_fifo* u_scheduler* \
  "u_crossbar* u_border*" "u_fill_input* u_fill_write* u_miss_port* u_config_decode*" g_bank* spare_*
.PHONY: tc_slice_half-picture
tc_slice_half-picture: tc_slice_half-place
	PICTURE_LEFS="$(call asap7_cell_lefs,$(TC_SLICE_VT)) $(PLATFORM_DIR)/lef/$(TC_SLICE_HALF_MACROS).lef" \
	  PICTURE_DEF=$(TC_SLICE_HALF_BUILD)/place.def PICTURE=doc/images/tc_slice_half_place.png PICTURE_WIDTH=330 \
	  PICTURE_UNITS='$(HALF_PICTURE_UNITS)' \
	  $(call timed,$(TC_SLICE_HALF_BUILD)/picture,env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl)

# Congestion map of the repaired slice, drawn by the viewer from its own
# global routes, with the table of its gcells, and the router's reports of
# the gcells that overflow after each round, in the build folder
.PHONY: tc_slice_half-congestion half-congestion-routes
tc_slice_half-congestion: tc_slice_half-repair
	@$(MAKE) --no-print-directory half-congestion-routes $(TC_SLICE_HALF_VARS)
	PICTURE_LEFS="$(call asap7_cell_lefs,$(TC_SLICE_VT) $(TC_SLICE_CLOCK_VT)) $(PLATFORM_DIR)/lef/$(TC_SLICE_HALF_MACROS).lef" \
	  PICTURE_DEF=$(TC_SLICE_HALF_BUILD)/repair.def PICTURE=$(TC_SLICE_HALF_BUILD)/congestion.png PICTURE_WIDTH=330 \
	  PICTURE_TABLE=$(TC_SLICE_HALF_BUILD)/congestion.csv DESIGN_TOP=tc_slice LEVEL_SETTINGS=$(TC_SLICE_HALF_SETTINGS) \
	  VT_FLAVOURS="$(TC_SLICE_VT)" MACRO_MASTERS=$(TC_SLICE_HALF_MACROS) SDC_FILES= \
	  $(call timed,$(TC_SLICE_HALF_BUILD)/congestion,env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/tc_slice_half/congestion.tcl)

half-congestion-routes:
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/congestion_routes,$(call LAYOUT_SCRIPT,flow/tc_slice_half/congestion_routes.tcl))

# The floorplan check on its bad inputs, made from the version's final
# layout by the spare checks' own recipe: the utilization floor on the layout
# with every third logic gate taken out, and the spare part on a spare moved,
# one resized, one taken off its tie and a spare flop's clock moved behind a
# clock gate. Each must be the one fault found.
HALF_FAULT_THINNED := '^FAIL: utilization [0-9.]*%, below 50%'
.PHONY: tc_slice_half-check-bad half-check-bad-thinned
tc_slice_half-check-bad: half-src
	@$(MAKE) --no-print-directory half-check-bad-thinned spare-check-bad $(TC_SLICE_HALF_VARS) \
	  CHECK_UTILIZATION_MIN=$(HALF_SLICE_UTILIZATION_MIN) SPARE_CHECK_LEVEL=slice \
	  SPARE_CHECK_DEF=$(TC_SLICE_HALF_BUILD)/final.def SPARE_CHECK_PLAN=$(TC_SLICE_HALF_BUILD)/spares.tsv \
	  SPARE_CHECK_BAD=$(HALF_BUILD)/checks-bad SPARE_CHECK_ISLANDS=$(HALF_SLICE_ISLANDS) \
	  SPARE_CHECK_DISTANCE=$(HALF_SLICE_DISTANCE)

half-check-bad-thinned:
	@$(call spare_check_bad,utilization_thinned,python3 tests/cases/utilization_thinned.py $(SPARE_CHECK_DEF) $$out,$(HALF_FAULT_THINNED))

# The SRAM input pins of a stage (SRAM_STAGE, default place): the hold cells
# and buffers in front of them and the hold slack into them
SRAM_STAGE ?= place
.PHONY: tc_slice_half-sram-pins half-sram-pins
tc_slice_half-sram-pins: tc_slice_half-$(SRAM_STAGE)
	@$(MAKE) --no-print-directory half-sram-pins $(TC_SLICE_HALF_VARS) SRAM_STAGE=$(SRAM_STAGE)

half-sram-pins:
	$(tc_slice_clocked_env) SRAM_STAGE=$(SRAM_STAGE) \
	  $(call timed,$(TC_SLICE_BUILD)/sram_pins_$(SRAM_STAGE),$(call LAYOUT_SCRIPT,flow/tc_slice_half/sram_pins.tcl))
	@grep -E '^sram pins|^[A-Za-z_].*\((fakeram|SDFH).*(MET|VIOLATED)' $(TC_SLICE_BUILD)/sram_pins_$(SRAM_STAGE).log

# The version's own checks in CI: the placed slice with its floorplan check,
# which holds the placed layout to the upper bound alone, equivalence with the
# RTL and sign-off's early checks
.PHONY: tc_slice_half-ci
tc_slice_half-ci: tc_slice_half-place tc_slice_half-equiv tc_slice_half-equiv-place tc_slice_half-early
	@$(MAKE) --no-print-directory tc_slice_half-check TC_SLICE_HALF_CHECK_STAGE=place

# Scan through every chain with the spare flops in it and four-state runs on
# the derivative's final layouts, with its own SRAM model, in
# build/checks-half; half-bad runs both on their bad inputs
HALF_CHECK_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(HALF_SRC)/tb/models/fakeram7_128x64.sv
half_check_vars = CHECKS_DIR=build/checks-half CHECK_MODELS="$(HALF_CHECK_MODELS)" \
  SCAN_SLICE_NETLIST=$(TC_SLICE_HALF_BUILD)/final.v SCAN_CLUSTER_NETLIST=build/half/tc_cluster/final.v \
  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_half.json)" \
  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_half.json)" \
  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_HALF_BUILD)/synth.v

.PHONY: half-checks half-bad
half-checks: half-src
	$(MAKE) --no-print-directory checks $(half_check_vars)

half-bad: half-src
	$(MAKE) --no-print-directory scan-bad fourstate-bad $(half_check_vars) FOURSTATE_BAD_SOURCE=$(HALF_SRC)/rtl
