# ============================================================================
# flow.sdc  Implementation constraints covering every mode
# ============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] lme_slice.sdc]
