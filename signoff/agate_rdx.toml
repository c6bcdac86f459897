# ----------------------------------------------------------------------------
# agate_rdx.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/agate_rdx.limits.toml"
design  = "design.json"

# The top's GDS holds the four partitions, about 114,000 cells in all, so
# every tool gets three times its usual time.
patience = 3

[files]
synth = "build/agate_rdx/1_synth.v"
odb   = "build/agate_rdx/6_final.odb"
gds   = "build/agate_rdx/6_final.gds"

# ================================================================ modes
[[mode]]
name = "func"
sdc  = ["flow/agate_rdx/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/agate_rdx/shift.sdc"]

# ================================================================ macros
[[macro]]
name = "fakeram7_256x256"

# The partition's SRAM is named at both levels.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rdx_group"
lef  = "build/rdx_group/abstract/rdx_group.lef"
gds  = "build/rdx_group/6_final.gds"
lib  = { slow = "build/rdx_group/abstract/rdx_group_SS.lib", typical = "build/rdx_group/abstract/rdx_group_TT.lib", fast = "build/rdx_group/abstract/rdx_group_FF.lib" }

# ================================================================ port budgets
# Scan ports have a function only in shift mode. In func the SDC holds
# scan_en and test_mode at 0 and makes setup from scan_in and to scan_out
# false (make scan-proof); these budgets are the SDC's, and only their
# minimum, for hold, binds a path.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# ================================================================ crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer on clk"

# func.sdc declares setup from scan_in false (specification, section 8.6),
# so sign-off takes these inputs as asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_group*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains: in func scan_en and test_mode are held at 0, so every scan flop takes D and no scan_in bit is captured (make scan-proof)"

# ================================================================ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the top's chains 16 to 19 stitched after global placement"

# ================================================================ structure
[[allow]]
what   = "constant_output"
names  = [
    "m_list_tdata[77]", "m_list_tdata[78]", "m_list_tdata[79]", "m_list_tdata[80]", "m_list_tdata[81]", "m_list_tdata[82]",
    "m_list_tdata[83]", "m_list_tdata[84]", "m_list_tdata[85]", "m_list_tdata[86]", "m_list_tdata[87]", "m_list_tdata[88]",
    "m_list_tdata[89]", "m_list_tdata[90]", "m_list_tdata[91]", "m_list_tdata[92]", "m_list_tdata[93]", "m_list_tdata[94]",
    "m_list_tdata[95]", "m_list_tdata[96]", "m_list_tdata[97]", "m_list_tdata[98]", "m_list_tdata[99]", "m_list_tdata[100]",
    "m_list_tdata[101]", "m_list_tdata[102]", "m_list_tdata[103]", "m_list_tdata[104]", "m_list_tdata[105]", "m_list_tdata[106]",
    "m_list_tdata[107]", "m_list_tdata[108]", "m_list_tdata[109]", "m_list_tdata[110]", "m_list_tdata[111]", "m_list_tdata[112]",
    "m_list_tdata[113]", "m_list_tdata[114]", "m_list_tdata[115]", "m_list_tdata[116]", "m_list_tdata[117]", "m_list_tdata[118]",
    "m_list_tdata[119]", "m_list_tdata[120]", "m_list_tdata[121]", "m_list_tdata[122]", "m_list_tdata[123]", "m_list_tdata[124]",
    "m_list_tdata[125]", "m_list_tdata[126]", "m_list_tdata[127]",
]
reason = "listing bits 127 to 77 are reserved and always zero (Agate-RDX interface, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (00), unmapped addresses too"

[[allow]]
what   = "unread_input"
names  = [
    "s_fill_tdata[56]", "s_fill_tdata[57]", "s_fill_tdata[58]", "s_fill_tdata[59]", "s_fill_tdata[60]", "s_fill_tdata[61]",
    "s_fill_tdata[62]", "s_fill_tdata[63]", "s_fill_tdata[120]", "s_fill_tdata[121]", "s_fill_tdata[122]", "s_fill_tdata[123]",
    "s_fill_tdata[124]", "s_fill_tdata[125]", "s_fill_tdata[126]", "s_fill_tdata[127]", "s_fill_tdata[184]", "s_fill_tdata[185]",
    "s_fill_tdata[186]", "s_fill_tdata[187]", "s_fill_tdata[188]", "s_fill_tdata[189]", "s_fill_tdata[190]", "s_fill_tdata[191]",
    "s_fill_tdata[248]", "s_fill_tdata[249]", "s_fill_tdata[250]", "s_fill_tdata[251]", "s_fill_tdata[252]", "s_fill_tdata[253]",
    "s_fill_tdata[254]", "s_fill_tdata[255]",
]
reason = "each 64-bit lane of a fill beat carries one 56-bit word in bits 55 to 0, and bits 63 to 56 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-aligned and AXI4-Lite address bits 1 and 0 are ignored"
