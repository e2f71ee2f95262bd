# synthesis, layout, simulation and equivalence tools of this machine
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# simulation: a command that takes -f LIST and --top NAME, for the project's scripts
export SIMULATE := $(SIMULATOR) sim -nospecify --timescale 1ns/1ps

# synthesis: tools/synth.tcl into the folder $(1)
define synthesize
SYNTH_FILES="$(SYNTH_FILES)" SYNTH_OUT=$(1) THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synth.tcl
endef

# layout: one stage script of flow/ in a session of its own
define lay_out
FLOW_BUILD=$(BUILD) FLOW_HOOKS=tools/hooks.tcl \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1)
endef

# a check of the project's on a layout, in a session of its own, with the
# layout tool's commands for checks
define check_layout
FLOW_BUILD=$(BUILD) FLOW_HOOKS=tools/checks.tcl \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1)
endef

# the same two on the layout in folder $(1), script $(2)
define lay_out_in
FLOW_BUILD=$(1) FLOW_HOOKS=tools/hooks.tcl \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit $(2)
endef

define check_layout_in
FLOW_BUILD=$(1) FLOW_HOOKS=tools/checks.tcl \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit $(2)
endef

# messages by which the layout tool tells that a constraint names nothing
UNMATCHED_MESSAGES := STA-0138|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0473|STA-9736

# equivalence: the RTL as reference, against a layout netlist without its
# scan outputs; scan_en is held low and every clock is named
EQUIVALENCE_CLOCKS := core_clk ctl_clk acq_clk scan_clk

# $(1) netlist, $(2) folder of the job, $(3) stages folder of the synthesis
define prove_equivalence
perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}se; \
  s{^(\s*)output(\s+\[15:0\])?\s+scan_out;}{$$1wire$$2 scan_out;}m' $(1) > $(2)/in/net.v
$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
  --remove-port scan_out --threads $(THREADS) -o $(2)/in/ref.v $(SYNTH_FILES)
cp -r $(3) $(2)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(EQUIVALENCE_LIBS))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "clock: [$(subst $(space),$(comma) ,$(EQUIVALENCE_CLOCKS))]" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(2)/job.yaml
cd $(2) && $(EQUIVALENCE) --config job.yaml
endef
