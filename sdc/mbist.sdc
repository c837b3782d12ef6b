# ============================================================================
# mbist.sdc  At-speed memory BIST mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] lme_slice.sdc]
