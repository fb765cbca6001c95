# ============================================================================
# settings.mk : stock-flow settings of the 1.3 runs
# ============================================================================

# The slices' outputs reach the east strip's queues across up to 260 um of
# wire, and the top's first new run left four of those paths 7 ps short at
# sign-off's slow corner. Repair at the top keeps 20 ps in hand on them.
V13_TOP_SETTINGS := SETUP_SLACK_MARGIN=20
