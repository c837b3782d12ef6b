# ============================================================================
# func.sdc  Functional mode at 800 MHz
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] lme_slice.sdc]
