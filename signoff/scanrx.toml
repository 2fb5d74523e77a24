# ===========================================================================
# scanrx.toml
# Sign-off configuration of the scanrx block
# ===========================================================================

include = "signoff/scanrx.limits.toml"
design  = "design.json"

[files]
synth = "build/scanrx/1_synth.v"
odb   = "build/scanrx/11_final.odb"
gds   = "build/scanrx/11_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/scanrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/scanrx_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the back end"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The block has about 49,000 cells, so the kit's extra rules are left out as
# at a release. On this die they take over two hours.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Bench with checks inside the design
# ---------------------------------------------------------------------------

# The design's bench sees the ports only. This second bench is the same
# testbench with checks bound inside the design, so that coverage runs them
# too. The mutant check builds it on a flattened netlist, where only the
# table use check, bound to the ports, the table macro and the kit clock
# gates, is placed. The others fail wherever the facet table's write pin is
# 1 while its enable is 0, wherever either pin rises between a core reset
# assertion and the next clk_core edge, in run period_race unless a PERIOD
# write meets the divider start of its facet, and at an APB table request
# that is not served exactly once. In run table_skew the bridge's table
# request sees each core reset 250 ps after the other sinks.
[[extra_bench]]
top      = "scanrx_tb"
files    = ["tb/scanrx_tb.sv", "tb/table_pin_check.sv", "tb/divider_race_monitor.sv",
            "tb/table_access_check.sv", "tb/table_use_check.sv", "tb/reset_skew_check.sv",
            "tb/design_checks_bind.sv"]
plusargs = [
    "+test=workload",
    "+test=lines",
    "+test=pixels",
    "+test=values",
    "+test=apb",
    "+test=reset_core",
    "+test=reset_apb",
    "+test=reset_both +seed=1",
    "+test=period_race",
    "+test=table_reset",
    "+test=table_skew",
    "+test=power_up +verilator+rand+reset+1"
]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

# ---------------------------------------------------------------------------
# Ports beyond the locked budgets
# ---------------------------------------------------------------------------

# Scan ports carry no functional data; in func they still have SCD checks.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["req_toggle", "ack_toggle"]
stages = 3
reason = "APB request and acknowledge toggles, three flops each"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_rst_core.stage"]
reason = "core reset pin into its own release synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_apb_n"]
to     = ["u_rst_apb.stage"]
reason = "APB reset pin into its own release synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_apb_slave.u_sync_core_reset.stage"]
reason = "core reset pin seen by the APB domain, used there as a synchronous clear"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_apb_n"]
to     = ["u_apb_bridge.u_sync_apb_reset.stage"]
reason = "APB reset pin seen by the core domain, used there as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["hold_addr", "hold_write", "hold_wdata"]
reason = "APB hold registers, stable from the request toggle until the acknowledge; the core samples them when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["resp_rdata", "resp_error"]
reason = "core response registers, stable from the acknowledge toggle until the next request; the APB side samples them when the synchronized acknowledge changes"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# make views writes these from the final database, and views/ keeps the
# copies that the chip takes.
[[rebuilt]]
committed = "views/scanrx.lef"
built     = "build/scanrx/views/scanrx.lef"

[[rebuilt]]
committed = "views/scanrx_*.lib"
built     = "build/scanrx/views/scanrx_*.lib"

[[rebuilt]]
committed = "views/scanrx_*.sdc"
built     = "build/scanrx/views/scanrx_*.sdc"

[[rebuilt]]
committed = "views/scanrx_pins.txt"
built     = "build/scanrx/views/scanrx_pins.txt"
