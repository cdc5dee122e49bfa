# ============================================================================
# lmx.base.toml: sign-off settings of the base's eight configurations
# ============================================================================
# Included by the eight configurations of lmx beside lmx.common.toml: the
# 256-word memories and the write data bits that the base's register map
# leaves unread. lmx_q1k has its own (lmx_q1k.toml).

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]"]
reason = "no register of the map holds write data bits 29 to 25, and writes ignore unlisted bits (LMX interface specification, section 6)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The flow platform's copy of the single-port Liberty gives A_DOUT a load limit
# of 6.4e-14 pF, the kit's 0.064 pF written in farads; the kit's own files
# are taken for both macros.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
