# ----------------------------------------------------------------------------
# carrier_sync.toml
# Sign-off configuration of the carrier synchronizer
# ----------------------------------------------------------------------------

include = "signoff/carrier_sync.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# steady six-carrier window of the sustained workload run
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
