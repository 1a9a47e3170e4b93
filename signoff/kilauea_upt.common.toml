# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift mode the scan multiplexers cut the synchronizer chain, and the tester holds the reset pins steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/*u_writer/wr_gray*", "u_ingress/u_reader/rd_gray*"]
reason = "Gray-coded elastic buffer pointers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/*u_writer/lane_reset*", "u_ingress/*u_writer/overfull*"]
reason = "each lane's reset state and overfull flag, levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress/*u_writer/buffer_word*"]
reason = "elastic buffer words, read only where the synchronized write pointer stands at least two words past them"

[[crossing]]
scheme = "synchroniser"
from = ["u_context/u_apb/request$*", "u_context/u_apb/reset_echo*", "u_apb_reset_sync/hold_reset*"]
reason = "APB request toggle, the echo of a core reset and the APB reset, into the core's handshake synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_context/u_registers/ack$*", "u_core_reset_sync/hold_reset*"]
reason = "core acknowledge toggle and the core reset, into the APB side's handshake synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_context/u_apb/request_address*", "u_context/u_apb/request_data*", "u_context/u_apb/request_write*"]
reason = "APB request fields, held from one request toggle to the next and taken after the toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_context/u_registers/read_data*", "u_context/u_registers/error$*"]
reason = "read data and error flag, held while the acknowledge is steady and taken after the toggle is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the chains after placement, and the RTL ties the scan outputs low"
