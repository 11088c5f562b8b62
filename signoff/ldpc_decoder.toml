include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.flow.toml"]
design = "designs/ldpc_decoder.json"

# In the shift mode the tester drives core_clk and ring_clk from one edge (integration guide), and the SDC
# times them together there. In the func mode they have no phase relation, and the SDC bounds each crossing
# with set_max_delay and drops its hold check, so they are not timed together.
related_clocks = [["core_clk", "ring_clk"]]

# Clock-domain crossings between ring_clk and core_clk
# Commands and status cross over four-phase handshakes with two-flop synchronizers on both sides, and the
# words they carry are held stable until acknowledged (specification, "Register ring and schedule loader").
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.g_accept[*].u_accept.ack", "u_ring_control.g_accept[*].u_accept.req", "u_ring_control.status_ack", "u_ring_control.status_req", "u_ring_control.status_stale"]
reason = "request, acknowledge and stale flags of the command and status handshakes"

# Each domain's reset reaches the other side of the handshakes through a synchronizer of its own. Synthesis
# names the core reset register of the ring control after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.u_core_reset_ring.async_in", "u_ring_control.ring_side_rst_q"]
reason = "core reset register into the ring side of the handshakes, and the ring side's reset register back into the core side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "asynchronous core reset, sampled by a two-flop synchronizer without an asynchronous clear, so that the core is in reset from the third core_clk edge after the pin falls"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_control.u_ring_reset.u_sync.stage1"]
reason = "asynchronous ring reset, sampled by a two-flop synchronizer without an asynchronous clear, so that the ring is in reset from the third ring_clk edge after the pin falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring_control.sched_held", "u_ring_control.order_held", "u_ring_control.ctrl_held"]
to = ["u_ring_control.u_executor.sched_command", "u_ring_control.u_executor.order_command", "u_ring_control.u_executor.ctrl_command"]
reason = "command words held in the ring domain while their request is raised, loaded once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring_control.snapshot"]
to = ["u_ring_control.mirror"]
reason = "core status held in the snapshot while the status request is raised, loaded into the mirror once it arrives"
