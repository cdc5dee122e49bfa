# ============================================================================
# lmx_q1k.toml: sign-off configuration of lmx_q1k, the derivative with deeper
# queues, at 140 MHz
# ============================================================================
# lmx_q1k (LMX architecture plan, section 14): video and Ethernet queues of
# 1,024 entries over two 512x64 single-port macros each, the shared audio and
# control queue of 512 entries over two 512x32 two-port macros, the reload
# check in its RTL and an ID value of its own (design_q1k.json). One grade,
# 140 MHz (clk 7.142 ns, aclk 14.284 ns), against its own locked limits; the
# modes and their variables are the base's at that grade.

include = ["signoff/lmx_q1k.limits.toml", "signoff/lmx.common.toml", "signoff/lmx.modes.toml"]
design  = "design_q1k.json"

[files]
synth = "build/lmx_q1k/1_synth/lmx_q1k.v"
def   = "build/lmx_q1k/6_final/lmx_q1k.def"
gds   = "build/lmx_q1k/6_final/lmx_q1k.gds"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
# The region fields are one bit wider than the base's (base bits 8 to 0,
# size bits 25 to 16), so write data bits 29 to 26 are the unread ones.
[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]"]
reason = "no register of lmx_q1k's map holds write data bits 29 to 26, and writes ignore unlisted bits (LMX interface specification, section 6)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# As for the base's 256x64 macro, the flow platform's copy of the 512x64
# single-port Liberty gives A_DOUT a load limit of 6.4e-14 pF, the kit's
# 0.064 pF written in farads; the kit's own files are taken for both macros.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
