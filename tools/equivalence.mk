EQUIVALENCE_WORK = $(BUILD)/equivalence
EQUIVALENCE_THREADS = 4
EQUIVALENCE_WALL = 600
EQUIVALENCE_REFERENCE = $(EQUIVALENCE_WORK)/reference/hawkfish_dsc.v

# the last netlist of the flow
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v

EQUIVALENCE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBRARIES = $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIVALENCE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

equivalence_comma := ,
EQUIVALENCE_LIBRARY_LIST = $(subst ' ','$(equivalence_comma) ',$(patsubst %,'%',$(EQUIVALENCE_LIBRARIES)))

.PHONY: equivalence-synth equivalence-final equivalence-fault

# The checker refuses paths through symbolic links and inputs in its working folder, so each job
# runs in the real build folder with its inputs one level below. Arguments: folder, template.
define equivalence_job_file
sed -e "s|@LIBRARIES@|$(EQUIVALENCE_LIBRARY_LIST)|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
    -e "s|@WALL@|$(EQUIVALENCE_WALL)|" $(2) > $(1)/job.yaml
endef

# only exit 0 passes
define equivalence_check
cd $(1) && $(EQUIVALENCE_CHECK) job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
@grep -h -m1 "Verdict:" $(1)/run.log
endef

# reference from the RTL, without the scan outputs
$(EQUIVALENCE_REFERENCE): rtl/files.f $(RTL_FILES) tools/equivalence.mk
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top hawkfish_dsc $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port scan_out \
	    --findings $(@D)/findings.txt --threads $(EQUIVALENCE_THREADS) -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1

# netlist of the placed database, until the flow writes one of its own
$(EQUIVALENCE_WORK)/placed/hawkfish_dsc.v: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(OPENROAD_EXE) -exit -no_splash -db $< <(echo "write_verilog $@") > $(@D)/write.log 2>&1

# RTL against the synthesized netlist, guided by the synthesis stages
equivalence-synth: $(EQUIVALENCE_REFERENCE) $(NETLIST)
	rm -rf $(EQUIVALENCE_WORK)/synth
	mkdir -p $(EQUIVALENCE_WORK)/synth/inputs
	cp $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_WORK)/synth/inputs/golden.v
	cp $(EQUIVALENCE_REFERENCE).boxes $(EQUIVALENCE_WORK)/synth/inputs/golden.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_WORK)/synth/inputs/stages
	tclsh tools/remove_port.tcl $(NETLIST) $(EQUIVALENCE_WORK)/synth/inputs/netlist.v hawkfish_dsc scan_out
	$(call equivalence_job_file,$(EQUIVALENCE_WORK)/synth,tools/equivalence_rtl.yaml)
	$(call equivalence_check,$(EQUIVALENCE_WORK)/synth)

# A single job from the RTL to the layout netlist ran out of its budget, so the proof goes through
# the synthesized netlist: the RTL against it first, then it against the layout netlist.
equivalence-final: equivalence-synth $(FINAL_NETLIST)
	rm -rf $(EQUIVALENCE_WORK)/final
	mkdir -p $(EQUIVALENCE_WORK)/final/inputs
	tclsh tools/remove_port.tcl $(NETLIST) $(EQUIVALENCE_WORK)/final/inputs/golden.v hawkfish_dsc scan_out
	tclsh tools/remove_port.tcl $(FINAL_NETLIST) $(EQUIVALENCE_WORK)/final/inputs/netlist.v hawkfish_dsc scan_out
	$(call equivalence_job_file,$(EQUIVALENCE_WORK)/final,tools/equivalence_netlist.yaml)
	$(call equivalence_check,$(EQUIVALENCE_WORK)/final)

# A copy of the final netlist with the inputs of one gate swapped must fail with a difference
# (exit 1) that names that gate. The gate is taken from the address decoder of the register port,
# so that the difference shows at cfg_rdata a few cycles after reset.
equivalence-fault: $(NETLIST) $(FINAL_NETLIST)
	rm -rf $(EQUIVALENCE_WORK)/fault
	mkdir -p $(EQUIVALENCE_WORK)/fault/inputs
	tclsh tools/remove_port.tcl $(NETLIST) $(EQUIVALENCE_WORK)/fault/inputs/golden.v hawkfish_dsc scan_out
	tclsh tools/remove_port.tcl $(FINAL_NETLIST) $(EQUIVALENCE_WORK)/fault/netlist.v hawkfish_dsc scan_out
	tclsh tools/swap_pins.tcl $(EQUIVALENCE_WORK)/fault/netlist.v $(EQUIVALENCE_WORK)/fault/inputs/netlist.v \
	    'sg13g2_nand2b_[0-9]+' A_N B u_config.request_word | tee $(EQUIVALENCE_WORK)/fault/swapped.txt
	rm $(EQUIVALENCE_WORK)/fault/netlist.v
	$(call equivalence_job_file,$(EQUIVALENCE_WORK)/fault,tools/equivalence_netlist.yaml)
	cd $(EQUIVALENCE_WORK)/fault && { $(EQUIVALENCE_CHECK) job.yaml > run.log 2>&1; status=$$?; \
	    grep -h -m1 "Verdict:" run.log; test $$status -eq 1; } || { echo "the damaged netlist did not end with a difference"; exit 1; }
	@grep -F -h "suspect: $$(cut -d' ' -f1 $(EQUIVALENCE_WORK)/fault/swapped.txt) " $(EQUIVALENCE_WORK)/fault/run.log \
	    || { echo "the difference does not name the swapped gate"; exit 1; }
	@echo "the check failed the damaged netlist at the swapped gate"
