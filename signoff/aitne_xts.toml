include = "signoff/aitne_xts.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# scan: the flow swaps the flip-flops for scan flops and stitches 16 chains
# after synthesis, and the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# status word bits [7:6] and [15:12] are zero by the interface's format
[[allow]]
what = "constant_output"
names = ["status_data[6]", "status_data[7]", "status_data[12]", "status_data[13]", "status_data[14]", "status_data[15]"]
reason = "zero fields of the status word, fixed by the interface's format"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memory release: an instance of the withdrawn 256x128 shape must stop the build
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make check-macros"
says = "unknown module 'fakeram_256x128'"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_pointer[5]"]
reason = "egress FIFO pointers in Gray code, each bit through a two-flop synchronizer; the top read bit is the binary counter's, which synthesis merges with the equal Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.gen_entry[*].storage"]
reason = "a FIFO word is written in the core domain before its write pointer crosses, and read in the media domain only once the synchronized pointer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_media_n"]
to = ["u_core_reset.meta", "u_core_reset.sync", "u_media_reset.meta", "u_media_reset.sync"]
reason = "either reset port clears both reset synchronizers asynchronously; each releases in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_media_reset.sync"]
to = ["u_media_ready_sync.meta"]
reason = "the media domain's reset state reaches the core through a two-flop synchronizer as media_ready, which holds egress writes off until the media side is out of reset"

# Static drop is taken from bumps 43.2 um apart for each rail, one feed point
# for each bump on the M9 strap under it: every fourth strap of a rail (M9
# straps every 10.8 um), VDD with one more at the east edge, at three heights.
[power]
mode = "func"
sources.VDD = [["M9", 10.48, 28.0], ["M9", 10.48, 78.3], ["M9", 10.48, 128.6], ["M9", 53.68, 28.0], ["M9", 53.68, 78.3], ["M9", 53.68, 128.6], ["M9", 96.88, 28.0], ["M9", 96.88, 78.3], ["M9", 96.88, 128.6], ["M9", 140.08, 28.0], ["M9", 140.08, 78.3], ["M9", 140.08, 128.6], ["M9", 183.28, 28.0], ["M9", 183.28, 78.3], ["M9", 183.28, 128.6], ["M9", 226.48, 28.0], ["M9", 226.48, 78.3], ["M9", 226.48, 128.6], ["M9", 269.68, 28.0], ["M9", 269.68, 78.3], ["M9", 269.68, 128.6], ["M9", 302.08, 28.0], ["M9", 302.08, 78.3], ["M9", 302.08, 128.6]]
sources.VSS = [["M9", 26.68, 28.0], ["M9", 26.68, 78.3], ["M9", 26.68, 128.6], ["M9", 69.88, 28.0], ["M9", 69.88, 78.3], ["M9", 69.88, 128.6], ["M9", 113.08, 28.0], ["M9", 113.08, 78.3], ["M9", 113.08, 128.6], ["M9", 156.28, 28.0], ["M9", 156.28, 78.3], ["M9", 156.28, 128.6], ["M9", 199.48, 28.0], ["M9", 199.48, 78.3], ["M9", 199.48, 128.6], ["M9", 242.68, 28.0], ["M9", 242.68, 78.3], ["M9", 242.68, 128.6], ["M9", 285.88, 28.0], ["M9", 285.88, 78.3], ["M9", 285.88, 128.6]]
