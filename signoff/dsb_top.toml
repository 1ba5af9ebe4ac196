# =============================================================================
# dsb_top.toml : top-level sign-off configuration
# =============================================================================

include = "signoff/dsb_top.limits.toml"
design  = "design.json"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened partition
[[macro]]
name = "dsb_part"
lef  = "build/dsb_part/views/dsb_part.lef"
gds  = "build/dsb_part/final.gds"
lib  = { slow = "build/dsb_part/views/dsb_part_slow.lib", typical = "build/dsb_part/views/dsb_part_typ.lib", fast = "build/dsb_part/views/dsb_part_fast.lib" }

# Power workload
[power]
workload = "case=full_load"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained during layout"
