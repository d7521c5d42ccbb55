# Tool commands of the flow. Synthesis is gatesyn, layout laypnr and equivalence
# eqcheck; flow/flow.mk and flow/cluster.mk name the stages and their inputs.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# $(call timed,PREFIX,COMMAND): log in PREFIX.log, wall time and peak memory in
# PREFIX.time where GNU time is installed (Debian package time)
time_format := %e s wall and %M kB peak
timed = $(if $(wildcard /usr/bin/time),/usr/bin/time -f '$(time_format)' -o $(1).time) $(2) > $(1).log 2>&1 \
  || { tail -n 40 $(1).log; echo "failed, see $(1).log"; exit 1; }

# Synthesis ends on its run record: an SDC command that fails stops it too.
SYNTHESIZE = $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl

# A layout stage runs under --no-guess, so that a constraint that matches nothing
# stops it, and ends on the checks that tools/stage.tcl names for it.
LAYOUT_CHECKS_FLOORPLAN := power_grid
LAYOUT_CHECKS_PLACE := placement power_grid
LAYOUT_CHECKS_CLOCK := placement power_grid clocked
LAYOUT_CHECKS_ROUTE := placement power_grid clocked routed route_violations
LAYOUT_CHECKS_VIEWS := timed

# Settings of laypnr that a stage asks for by name, in the third argument of
# LAYOUT_STAGE; tools/stage.tcl applies them once the design is loaded.
# reachable: setup repair that cannot meet the clock still closes every end
# within reach, instead of stopping at the worst one.
LAYOUT_SETTING_reachable := set_opt_config -close_reachable 1
# quiet_blocks: repair leaves out its cures against crosstalk on nets into and
# over hardened blocks, which no sign-off limit asks for; on the cluster's
# global routes they took about 2,200 buffers for no gain in slack.
LAYOUT_SETTING_quiet_blocks := set_signoff_parts -noise_cures 0

# Messages at which --no-guess lets a stage go on. STA-1122: with the slow and
# the fast corner loaded together, the fast views of XNOR2 and XOR2 carry a
# non-unate arc that the slow ones lack, and laypnr passes it by at the fast
# corner; the unate arcs of both corners are timed. STA-1556: the final checks
# of a run with two corners time the first one, the slow corner. DRT-9890: the
# technology LEF's density limits on M5 and Pad are not held by the router;
# the platform has no metal fill, and sign-off judges density only if asked.
LAYOUT_ALLOW := STA-1122 STA-1556 DRT-9890

# Errors that a stage catches and answers by trying again, which then do not
# count against --no-guess. DPL-0036: the ECO stage grows its regions when the
# detailed placer finds no piece of a row for a new flop.
LAYOUT_HANDLED := DPL-0036

LAYOUT_STAGE = env STAGE_SCRIPT=$(1) STAGE_CHECKS="$(2)" STAGE_ALLOW="$(LAYOUT_ALLOW)" STAGE_HANDLED="$(LAYOUT_HANDLED)" \
  STAGE_SETTINGS="$(foreach setting,$(3),$(LAYOUT_SETTING_$(setting));)" \
  $(LAYPNR) -threads $(NUM_THREADS) -no_splash --no-guess -exit tools/stage.tcl

# A script that only reads a layout
LAYOUT_SCRIPT = $(LAYPNR) -threads $(NUM_THREADS) -no_splash -exit $(1)

# $(call EQUIVALENCE,TOP,BUILD,STAGE,RTL,LIBS[,NAME,CUTS]): the reference from the
# RTL, then the proof of BUILD/STAGE.v against it, in BUILD/equiv_STAGE or
# BUILD/equiv_NAME, with the macro pins CUTS (CELL:PIN) left out of it. eqcheck
# refuses links in its paths and inputs in its own folder, so it runs in the
# real folder with its inputs below.
EQUIVALENCE = tools/equivalence.sh $(1) $(2) $(3) "$(4)" "$(5)" $(6) $(if $(7),"$(7)")

# Tools that the checks of every landing run, from the machine
TOOLS_NEEDED := signoff verilator openroad $(GATESYN) $(LAYPNR) $(EQCHECK)

.PHONY: tools-check
tools-check:
	@for command in $(TOOLS_NEEDED); do \
	  command -v $$command > /dev/null || { echo "$$command is missing"; exit 1; }; \
	done; echo "tools: $(TOOLS_NEEDED) found"
