include = "signoff/cathode_readout.limits.toml"
design = "$eco_work/patched/design.json"
related_clocks = [["clk", "aclk"]]

# the rehearsal builds in a work folder of its own (ECO_WORK of make)
[vars]
eco_work = "/var/cache/crb-eco-work"

[files]
# the synthesized netlist with the change's own synthesis spliced in, as the
# metal change has it (make eco-splice), which make eco-splice-equivalence
# proves equal to the patched RTL
synth = "$eco_work/spliced/cathode_readout.v"
def = "$eco_work/flow/results/sky130hd/cathode_readout/a12eco/6_final.def"
gds = "$eco_work/flow/results/sky130hd/cathode_readout/a12eco/6_final.gds"

# The rehearsal changes release 1.2 of outline A in metal alone. The router
# reshaped the met4 wire of one tapped net (registers._0064_), so met4 and
# via3 are not held.
[frozen]
start = "build/handoff/a12/cathode_readout.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change on spare cells: every cell, pin and the outline stay, and so do the top metal and its vias"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout was made with a copy of the kit's LEF that gives the inputs
# their gate area, so that antenna repair and the antenna check see them
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL has the scan ports with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

# the specification budgets the scan ports in shift mode only and the
# functional ports in functional mode only, while every port needs a delay in
# every mode. outside their own mode the scan ports get half a core period and
# the functional ports half the shift period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["group*.bank.*_half.macro/addr0*", "group*.bank.*_half.macro/addr1*", "group*.bank.*_half.macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets; they are held to the 0.5 ns of the SDC"

[[allow]]
what = "unread_input"
names = ["tc_data[0]", "tc_data[1]", "tc_data[2]"]
reason = "bits 2:0 of the track candidate are unused and ignored by the interface's candidate format"

[[retimed]]
registers = ["accepts.queue_lost*", "frames.header_word[17]"]
reason = "synthesis re-encodes the queue's lost flags and the header bit they feed; the netlist and the placed netlist are proved equal to the RTL as a whole by the equivalence check (make equivalence-placed)"

# targets of the rehearsal, those of release 1.2, since no cell is added
[[goal]]
figure = "cell_area_um2"
max = 616800

[[goal]]
figure = "power_mw"
max = 118.5

[[goal]]
figure = "clock_skew_ns"
max = 0.55
