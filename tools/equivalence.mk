# Equivalence of a netlist with the RTL by eqcheck, included by the top-level Makefile

GATESYN             ?= gatesyn
EQCHECK             ?= eqcheck
EQUIVALENCE_THREADS ?= 2
EQUIVALENCE_WALL    ?= 3600
EQUIVALENCE_TOOLS    = tools/equivalence.mk tools/equivalence.yaml

# Libraries
# Cells of both flavours that synthesis and the layout may use, and the macro, which the job
# compares at its pins.
EQUIVALENCE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_LIBS = $(foreach flavour,LVT SLVT,\
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,\
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(EQUIVALENCE_LIB_DIR)/fakeram_256x128.lib

# $(call write_reference,FOLDER,SOURCES)
# scan_out is left out, because the RTL ties it low while the stitched netlist drives it from the
# last flop of each chain.
write_reference = $(GATESYN) ref --top cedar_emt $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/reference.v $(2) \
  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

# $(call prove_equivalence,REFERENCE FOLDER,NETLIST,RUN FOLDER)
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the resolved run folder with its inputs one folder below. The netlist copy loses scan_out as
# the reference did, and its tap and fill cells, so that the job can refuse any other cell that
# it would have to drop. The recipe line ends with the checker's own exit code, and only 0 is a
# proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused or failed run.
prove_equivalence = rm -rf $(3) && mkdir -p $(3)/inputs \
  && cp $(1)/reference.v $(1)/reference.v.boxes $(3)/inputs/ \
  && python3 tests/netlist_copy.py $(2) $(3)/inputs/netlist.v --drop-output scan_out \
       --drop-pinless \
  && sed -e 's|@LIBERTY@|$(equivalence_list)|' \
         -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' \
         tools/equivalence.yaml > $(3)/job.yaml \
  && cd "$$(realpath $(3))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status; }

equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = $(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(EQUIVALENCE_LIBS)))
