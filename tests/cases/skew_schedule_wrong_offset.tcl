# ============================================================================
# skew_schedule_wrong_offset.tcl: schedule with a wrong wclk offset
# ============================================================================

# The skew schedule with the SRAM write clocks planned 60 ps late, which the
# tree does not build. The clock-arrival check must fail on group S3 when
# given this file as SKEW_SCHEDULE.

source [file join [file dirname [info script]] .. .. constraints skew_schedule.tcl]
dict set skew_schedule S3 offset 60
