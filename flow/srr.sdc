source $::env(SRR_HOME)/constraints/srr_func.sdc

# the flow leaves scan_en free, so that repair also sees the scan paths that only shift mode selects
unset_case_analysis [get_ports scan_en]
