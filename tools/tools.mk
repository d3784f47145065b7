# tool commands and their options, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

LAYOUT_THREADS ?= 8
TOOL_THREADS ?= 4

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# place and route
LAYOUT = $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
# the strict run stops where a constraint matches nothing or a step guesses; the kit's pad and
# bond pad LEF files end without END LIBRARY, and the flow judges check_setup's report itself
LAYOUT_ALLOW := --allow ODB-9700,ODB-9709,STA-9764
LAYOUT_STRICT = $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) --no-guess $(LAYOUT_ALLOW) -exit

# hooks that the layout scripts source by step
export HOOKS := tools/hooks

# pictures and hand-off views that need the open tools
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# simulation
export TOOL_THREADS
SIMULATE = bash tools/simulate.sh

# equivalence
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/eqcheck_job.sh

# every tool of the machine that a target runs
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(SIGNOFF) verilator $(OPENROAD) $(KLAYOUT)

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
