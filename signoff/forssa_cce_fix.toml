include = ["signoff/forssa_cce_fix.$variant.toml", "signoff/forssa_cce.common.toml"]
name = "forssa_cce_fix-$variant"
design = "build/fix/design/design.json"
patience = 4

# VARIANT
# Metal revision A1 of each shipped revision: the base at 7.25 ns by default, the 7.0 ns revision with
# -D variant=eco. Each variant's file gives its limits, start database, modes and workload.
[vars]
variant = "base"

[files]
synth = "build/fix/synth.v"
odb = "build/fix/$variant/final.odb"
gds = "build/fix/$variant/final.gds"

# FROZEN
# The start database is the variant's. The fix reconnects placed spare cells and routes only their changed nets, on
# Metal1 to Metal3 with Via1 and Via2, so every layer above stays as the start's:
#   Via3           the fix's wires stop at Via2
#   Metal4, Via4   the start's signal and clock wires and the SRAM supply pins
#   Metal5         signal wires over the standard cells and the straps over the SRAMs
#   TopVia1, TopMetal1   the grid and the block's supply pins
#   TopVia2, TopMetal2   the chip's, with nothing of the block on them
[frozen]
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision A1 on spare cells: no cell is added, moved or resized, and only the nets of the spares' changed pins are routed, on Metal1 to Metal3"
