SYNTH_THREADS := 4
PNR_THREADS := 8

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version

# synthesis reads its inputs from the environment
SYNTH_CMD = SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACROS="$(MACROS)" SYNTH_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	gatesyn tools/synth.tcl

# place and route runs the OpenROAD scripts of flow/
FLOW_ENV = BUILD=$(BUILD) VARIANT=$(VARIANT) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) TOP=$(TOP) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
# laypnr's own options stand in a hook file that the flow sources
PNR_CMD = $(FLOW_ENV) PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit

# the clock report times the layout in the router, which is the faster timer
CLOCK_REPORT_CMD = $(FLOW_ENV) laypnr -threads $(PNR_THREADS) -no_splash -exit

# the router draws no pictures, so OpenROAD does
PICTURE_CMD = $(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit
