# Clock-domain crossings and asynchronous inputs of cls_top

# Keep the reset entries to functional mode. In shift mode scan_en selects
# the scan input of every flop, synchronizer stages included, so the check
# has no crossing to search there and a shift entry would match nothing.

# Core reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage"]
modes = ["func"]
stages = 3
reason = "The Skatepark-CLS interface (Clocks and resets) calls rst_n asynchronous. It enters only the three-stage core-clock synchronizer, and every core register takes its reset from that synchronizer's last stage."

# Ring reset input
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
stages = 3
reason = "The Skatepark-CLS interface (Clocks and resets) calls ring_rst_n asynchronous. It enters only the three-stage ring-clock synchronizer, and the ring stop and the ring side of the bridge take their reset from its last stage."

# Ring reset into the core side of the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage[2]"]
to = ["u_bridge_core.u_ring_reset_sync.stage"]
stages = 3
reason = "The synchronized ring reset is a level that the core side of the bridge takes through its own three-stage synchronizer, so that a ring reset alone resets both sides (Skatepark-CLS implementation plan, Clocks, modes and resets)."

# Core reset into the ring side of the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.bridge_rst_n"]
to = ["u_bridge_ring.u_core_reset_sync.stage"]
stages = 3
reason = "The bridge's core reset register is a level that the ring side takes through a three-stage synchronizer, so that a core reset alone resets both sides of the bridge."

# Core side in reset, seen by the ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.side_reset"]
to = ["u_bridge_ring.u_core_busy_sync.stage"]
stages = 3
reason = "A registered level that is high while the core side is reset by either domain. The ring side synchronizes it and takes no request until it is low."

# Request flag, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.req"]
to = ["u_bridge_core.u_req_sync.stage"]
stages = 3
reason = "Request level of the four-phase handshake, driven from a ring-clock register and taken through a three-stage core-clock synchronizer."

# Acknowledge flag, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.ack"]
to = ["u_bridge_ring.u_ack_sync.stage"]
stages = 3
reason = "Acknowledge level of the four-phase handshake, driven from a core-clock register and taken through a three-stage ring-clock synchronizer."

# Initialization done, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.init_done"]
to = ["u_stop.u_init_sync.stage"]
stages = 3
reason = "INIT_DONE is a registered level that falls with a core reset and rises once the initialization pass is over. The ring stop synchronizes it and answers NOT_READY while it is low."

# Held request, ring to core
[[crossing]]
scheme = "qualified"
from = ["u_bridge_ring.held_op", "u_bridge_ring.held_addr", "u_bridge_ring.held_data"]
to = ["u_bridge_core.cfg_out_op", "u_bridge_core.cfg_out_addr", "u_bridge_core.cfg_out_data"]
reason = "The ring side writes the held request a cycle before it raises req and keeps it until the acknowledge is seen. The core side loads it only once its synchronized req is high, so the words have been steady for a whole ring cycle and more when they are taken."

# Held reply, core to ring
[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.reply_status", "u_bridge_core.reply_data"]
to = ["u_bridge_ring.reply_status", "u_bridge_ring.reply_data"]
reason = "The core side writes the reply a cycle before it raises ack and has no reset on it. The ring side loads it only once its synchronized ack is high, and the core side writes no new reply until it has seen req fall, so the words are steady when they are taken."
