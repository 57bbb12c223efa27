# ============================================================================
# tools.mk  Commands of the synthesis, layout and check tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(1) log file; the settings come from the environment of the recipe.
synth = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || (tail -20 $(1); false)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) stage script, $(2) log file.
layout = LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# The reference is the RTL as word-level cells. $(1) folder, $(2) top,
# $(3) libraries, $(4) black boxes, $(5) output ports left out, $(6) sources.
equiv_reference = $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
                  $(addprefix --remove-port ,$(5)) -o $(1)/ref.v --findings $(1)/findings.txt $(6) \
                  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)

# $(1) job file, $(2) top, $(3) folder of ref.v and net.v below the build
# folder, $(4) libraries, $(5) clocks, $(6) inputs held at 0, $(7) claim:
# rtl (registers free, an x of the RTL may take any value, guided by the
# synthesis hints) or paired (register by register, for two netlists).
# The hints name the keys that their moves need (clock_gates: as_enables for
# inferred gates), and the job takes them from there.
equiv_hints = $(patsubst %/$(2)/job.yaml,%,$(1))/hints/hints.lec
equiv_job = printf '%s\n' \
  "input_paths: ['$(3)/ref.v', '$(3)/net.v']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(abspath $(lib))'))]" \
  $(if $(filter rtl,$(7)),"mode: replace" "golden_x: dont_care" "coarse_cells: true" "hints: ['hints']" \
    "$$(sed -n 's/^# the job needs //p' $(call equiv_hints,$(1),$(3)))") \
  $(if $(filter paired,$(7)),"registers: paired" "control_rule: off") \
  $(if $(and $(filter rtl,$(7)),$(word 2,$(5))),"control_rule: off") \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
  $(if $(6),"constants: {$$(printf '%s: 0, ' $(6) | sed 's/, $$//')}") \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: '$(3)/report.json'" > $(1)

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder on the files one folder below. $(1) build folder,
# $(2) job file there, $(3) log file.
equivalence = cd $(realpath $(1)) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1 || (tail -20 $(3); false)

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------
# Four states from X with the kit's cell models, their specify blocks off.
# $(1) file list, $(2) testbench, $(3) top, $(4) log file, $(5) time limit in
# seconds, $(6) threads, $(7) macros. The exit status is written beside the
# log (.status) and the recipe goes on, so that its report judges a failed,
# killed or missing run alike.
gate_sim = timeout $(5) $(SIM_TOOL) sim -f $(1) $(2) --top $(3) -nospecify --seed 1 --threads $(6) \
           $(addprefix -D,$(7)) > $(4) 2>&1; echo $$? > $(4).status

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
