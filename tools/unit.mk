# Synthesis of one unit, included by the ECO rules

# $(call synthesize_unit,OUTPUT FOLDER,TOP,SOURCES,SDC)
synthesize_unit = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) SYNTH_TOP=$(2) \
  SYNTH_FILES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
