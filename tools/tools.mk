# Command lines of the four tools and the flow variables that name them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Place and route runs the flow scripts in laypnr, which takes OpenROAD's commands
export OPENROAD_EXE := $(shell command -v $(LAYPNR))
export PNR_TOOL := laypnr

# laypnr's own steps in the flow: timing aimed at sign-off's reading, and repair after detailed routing
export PNR_AIM := 1
export POST_DETAIL_ROUTE_TCL := $(abspath tools/route_repair.tcl)

# First line of a LEF or Liberty view as laypnr writes it, which make views replaces with its own
VIEWS_WRITER_HEADER = generated-by: laypnr

# laypnr's extraction hands its result to the timer directly with -for_timing; the flow's scripts extract with these
export KL_EXTRACT_ARGS := -for_timing

# Synthesis: script, netlist, reports, stages and hints for equivalence
SYNTH_CMD = $(GATESYN) tools/synth.tcl
SYNTH_VERSION_CMD = $(GATESYN) --version
# Lines of the synthesis log that the build prints: the size and clock estimate, and the proof of the stages
SYNTH_SUMMARY_LINES = FLOW-040\|PROOF-001

# Equivalence of the last netlist against the RTL, in a real folder (eqcheck refuses a path through a link)
# $(1) work folder, $(2) netlist, $(3) synthesis folder with its stages
EQCHECK_LIB_FILES = $(foreach vt,L R SL,$(foreach kind,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
	$(ASAP7_LIB)/asap7sc7p5t_$(kind)))
EQCHECK_COMMA := ,
EQCHECK_LIBS = $(subst ' ','$(EQCHECK_COMMA) ',$(patsubst %,'%',$(strip $(EQCHECK_LIB_FILES) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib)))
# Equivalence in two proofs, whose chain gives the layout's netlist equal to the RTL. The synthesized netlist
# is proved against the RTL's reference with synthesis's hints, and the layout's netlist against the synthesized
# one register by register. The layout copies clock gates for each cluster of their registers, which the first
# kind of job, with its registers free, could not pair within its budget on run v13; the second takes copies of
# one gate as powering up alike. The first job lets an x of the reference take any value, so undriven nets, z
# and case pragmas in the RTL stop the run.
define EQUIVALENCE_RUN
	rm -rf $(1) && mkdir -p $(1)/in $(1)/layout/in
	$(GATESYN) ref --top kalimba_lod -G LANES=$(LANES) --remove-port scan_out \
	  $(patsubst %,--lib %,$(EQCHECK_LIB_FILES) $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	! grep -E '^(undriven|z|full_case|parallel_case) ' $(1)/in/ref.findings
	python3 scripts/netlist_for_equivalence.py $(3)/kalimba_lod.v $(1)/in/net.v
	cp -r $(3)/hints $(1)/in/hints
	sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -4 eqcheck.log; exit $$status
	cp $(1)/in/net.v $(1)/layout/in/synth.v
	cp $(1)/in/ref.v.boxes $(1)/layout/in/ref.v.boxes
	python3 scripts/netlist_for_equivalence.py $(2) $(1)/layout/in/net.v
	sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" tools/eqcheck_layout.yaml > $(1)/layout/job.yaml
	cd $(1)/layout && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -4 eqcheck.log; exit $$status
endef

TOOL_VERSIONS_CMD = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; $(POPPY) --version
