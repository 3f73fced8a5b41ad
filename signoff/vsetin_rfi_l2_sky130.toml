# The sky130 build is a synthesized reference of the same RTL: it is held
# to a clean synthesis, every memory on the kit's 1RW+1R macro, and is not
# laid out.
kind   = "block"
kit    = "sky130hd"
# Planned cells: the plan's 129,600 two-lane IHP cells scaled by the
# four-lane sky130-to-IHP ratio of run 32 (170,692 / 151,142).
cells  = 146000
design = "designs/vsetin_rfi_l2_sky130.json"

[files]
synth = "build/vsetin_rfi_l2_sky130/synth/synth.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc  = ["constraints/vsetin_rfi_sky130.sdc"]
