# behavioural models with the pins of the kit's views, since the kit's own register-file models
# have other pins; Liberty copies without the power tables, whose clock energy is charged
# whatever the chip enable does
[[macro]]
name = "fakeram_256x128"
lib = "build/mds/macro_libs/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/mds/macro_libs/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/mds/macro_libs/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/mds/macro_libs/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

# chains, root clock multiplexers and clock-gate clones come from the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their lockup latch, the root clock multiplexers and the clock-gate clones are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where a group-0 chain passes from the rc_clk registers to the clk registers"

# read-channel FIFO and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.read_gray", "u_rx.write_gray"]
reason = "Gray-coded FIFO pointers, two flip-flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx.g_entry[*].word"]
to = ["u_rx.rx_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rc_rst_n"]
to = ["u_rst.u_sync_rc.first", "u_rst.u_sync_rc_to_core.first"]
modes = ["func"]
reason = "asynchronous read-channel reset, synchronized in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_sync_core.first", "u_rst.u_sync_core_to_rc.first"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in both domains"
