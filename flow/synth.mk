export DESIGN_NAME = vdec
export DESIGN_NICKNAME = vdec
export PLATFORM = sky130hd

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Enable flops would become sedfxtp under scan, whose setup at ss is about twice that
# of a scan flop with the enable mux in front.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export SDC_FILE = $(VDEC_ROOT)/constraints/vdec.sdc
export ADDITIONAL_LEFS = $(GRADE_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(GRADE_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
