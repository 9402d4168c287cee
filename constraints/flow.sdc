# scan_en stays free in the flow, so the chains get hold repair on the functional clock trees
set ::dmc_scan_en_free 1
source [file join $::env(DESIGN_DIR) .. constraints func.sdc]
