# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================
# The Makefile includes this file. Everything that names the synthesis,
# layout, simulation and equivalence tools stands here.

THREADS        ?= 8

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck
LAYOUT_VIEWER  := openroad
GDS_MERGE      := klayout

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT,FILELIST,SDC,LIBS,LEFS,DONT_USE,BLACKBOXES,RESETS)
SYNTH_DONT_USE_IHP := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                      sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* \
                      sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_DONT_USE_SKY130 := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* \
                         sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlclkp_* \
                         sky130_fd_sc_hd__sdlclkp_*

# The partition is mapped at the balanced goal with high effort: it meets
# its clock by the estimate, and the speed goal, which works past the
# clock, gave 3.5% more cell area and a die over 7 mm2. The top keeps the
# speed goal for the solver's FP chain.
SYNTH_GOAL_rfi_partition   := balanced
SYNTH_EFFORT_rfi_partition := 3

define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_GOAL='$(SYNTH_GOAL_$(1))' SYNTH_EFFORT='$(SYNTH_EFFORT_$(1))' \
	SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_DONT_USE='$(7)' \
	SYNTH_BLACKBOXES='$(8)' SYNTH_RESETS='$(9)' SYNTH_INCLUDES='rtl' SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(2)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Effort of the layout steps by level.
LAYOUT_EFFORT_vsetin_rfi := normal

# $(call layout,SCRIPT,LOG,EFFORT): one stage of the layout flow, with the
# stage variables already in the environment.
define layout
	$(PNR) -threads $(THREADS) -effort $(or $(3),normal) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# $(call picture,DEF,PNG): a picture of a layout.
define picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS='$(3)' \
	  $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl > $(2).log 2>&1
endef

# $(call gds_merge,DEF,GDS,LOG,LEFS,LAYOUTS): the layout streamed with the
# kit's cell and macro layouts.
define gds_merge
	$(GDS_MERGE) -zz -r flow/gds.py -rd def_file=$(1) -rd out=$(2) \
	  -rd lefs='$(4)' -rd gds='$(5)' -rd tech=$(GDS_TECH) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,TOP,FOLDER,NETLIST,SYNTH_FOLDER,FILELIST,LIBS,BLACKBOXES,CLOCKS,REMOVED,HELD)
# The checker refuses links and inputs in its own folder, so the inputs are
# copied one folder below the job. Scan outputs come off both designs, and
# only exit 0 passes.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	python3 flow/remove_ports.py $(3) $(2)/in/net.v $(1) $(9)
	cp -r $(4)/stages $(2)/in/stages
	$(SYNTH) ref --top $(1) $(foreach l,$(6),--lib $(l)) $(foreach b,$(7),--blackbox $(b)) \
	  $(foreach p,$(9),--remove-port $(p)) -I rtl -o $(2)/in/ref.v \
	  --findings $(2)/in/findings.txt $$(cat $(5)) > $(2)/ref.log 2>&1
	tools/equivalence_job.sh $(1) '$(6)' '$(8)' '$(10)' > $(2)/job.yaml
	cd $(2) && $(EQUIV) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status
endef
