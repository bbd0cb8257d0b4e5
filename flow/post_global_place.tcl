# After global placement: the spare cells, then the scan chains, so that the
# spare flops join the chains
source $::env(BPU_ROOT)/flow/spares.tcl
source $::env(BPU_ROOT)/flow/scan_stitch.tcl
