# ============================================================================
# endpoints.txt : endpoints whose logic the ECO changes
# ============================================================================

# INSTANCE/PIN, * the only wildcard, then the reason. New registers are
# endpoints without a line of their own. The dirty flags and their resolve
# stage view are not endpoints, since a correction goes in front of their D
# pins (dirty_correction.txt).

g_way*.u_data_ram.u_macro/wd_in   fill rows take the held UPDATEs merged on their way to the data SRAMs
u_held_updates.live*/D            merged entries turn dead at the completion of their fill
