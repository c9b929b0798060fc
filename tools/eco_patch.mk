# The functional ECO's patch logic (eco/release_1_1_patch.sv) is synthesized on its own, with the
# block's cells and its ports' times from eco/release_1_1_patch.sdc.
ECO_PATCH_LOGIC = $(BUILD)/eco/patch_logic.v
ECO_PATCH_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
ECO_PATCH_DONT_USE = 'sg13g2_sdf*' 'sg13g2_dlh*' 'sg13g2_dll*' 'sg13g2_dlygate*' sg13g2_lgcp_1 sg13g2_sighold \
    sg13g2_dfrbp_2 'sg13g2_ebufn_*' 'sg13g2_einvn_*' sg13g2_antennanp

$(ECO_PATCH_LOGIC): eco/release_1_1_patch.sv eco/release_1_1_patch.sdc tools/eco_patch.mk
	mkdir -p $(@D)
	$(SYNTHESIS) --top release_1_1_patch --lib $(ECO_PATCH_LIBRARY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(ECO_PATCH_LIBRARY)/lef/sg13g2_tech.lef --lef $(ECO_PATCH_LIBRARY)/lef/sg13g2_stdcell.lef \
	    --sdc eco/release_1_1_patch.sdc --same-polarity --registers keep \
	    $(addprefix --dont-use ,$(ECO_PATCH_DONT_USE)) --threads $(SYNTHESIS_THREADS) -o $@ eco/release_1_1_patch.sv \
	    > $(@D)/patch_logic.log 2>&1 || { tail -5 $(@D)/patch_logic.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/patch_logic.log
