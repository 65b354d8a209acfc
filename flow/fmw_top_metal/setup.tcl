# Even rail spread of release 1.5: a metal-only ECO on release 1.4's spare groups
set start_odb build/fmw_top_spares/final.odb
set metal_dir [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "build/fmw_top_metal"}]
set signoff_spef build/signoff/fmw_top-spares/parasitics/SS.spef
