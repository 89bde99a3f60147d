# command lines of the top's flow
TOP_SYNTH_RUN = $(SYNTH) tools/top_synth.tcl
TOP_PNR_RUN = $(PNR) -threads $(THREADS) -exit
