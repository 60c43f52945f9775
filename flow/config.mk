# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/make_tracks.tcl
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export SDC_HELPER_DIR = /opt/signoff

# cells
export SITE = unithd
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL = sky130_fd_sc_hd__decap_3
export TAP_DISTANCE = 14
export DONT_USE_CELLS = *__probe_p_8 *__probec_p_8 *__lpflow_* *__edfxtp_* *__edfxbp_* *__sedf*
# scan flops are put in by the layout, and delay cells are kept for hold repair
export DONT_USE_SYNTH = $(DONT_USE_CELLS) *__sdfxtp_* *__sdfxbp_* *__sdfrtp_* *__sdfrbp_* *__sdfstp_* \
    *__sdfsbp_* *__sdfbbp_* *__sdfbbn_* *__sdfrtn_* *__dlygate* *__dlymetal* *__clkdlybuf*

# placement padding
# a conb_1 or an and2_0 that abuts some neighbours breaks the nitride poly cut spacing (npc.2), so these
# keep a site clear on each side at every legalization
export PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# scan
# each flop's scan twin has the same name with s before df, and the same pins beside SCD and SCE
export SCAN_FLOP_PATTERN = *__df* *__edf*
export SCAN_NAME_MAP = __df __sdf __edf __sedf
PLACED_CELL_SCRIPTS = flow/spares.tcl

# supplies
export POWER_NET = VDD
export GROUND_NET = VSS

# scan ports
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# ports that the functional constraints hold at 0, and the layout's electrical repair lifts
export TEST_PORTS = scan_en test_mode

# flops that no scan chain may begin or end on, by name
SCAN_END_FORBIDDEN ?=
export SCAN_END_FORBIDDEN
