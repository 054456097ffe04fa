# Global routing of the top: layers and reserves, then overflow let through
source $::env(PROJECT_DIR)/flow/lds_top/fastroute.tcl
source $::env(PROJECT_DIR)/flow/common/grt_allow_overflow.tcl
