# Tool commands

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*

# Run synthesis: top, RTL files, SDC, Liberty (macros last), LEF, netlist
define synth_netlist
	@mkdir -p $(dir $(6))
	EDA_NO_STAMP=1 SYNTH_TOP=$(1) SYNTH_RTL="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
	  SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_NETLIST=$(abspath $(6)) \
	  SYNTH_THREADS=4 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) $(SYNTH_SCRIPT) > $(basename $(6)).log 2>&1
	@grep -h "FLOW-04[06]" $(basename $(6)).log || true
endef

# Place and route, which runs the OpenROAD flow scripts
LAYPNR ?= /usr/local/bin/laypnr
PNR_EXE := $(LAYPNR)
export OPENROAD_EXE := $(PNR_EXE)
export PNR_SEED := 1

# Layout session for small scripts on a saved stage
PNR_BATCH = $(PNR_EXE) -no_init -exit
