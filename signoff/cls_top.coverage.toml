# Coverage exclusions of cls_top, each with its reason

[[coverage.exclude]]
module = "cls_lane_config"
text = ["if (init_done) begin"]
reason = "The top sends a configuration request only after STATUS.INIT_DONE, which rises after every lane's own node memory pass, so a request never waits in SLOT_ASK for the lane's init_done."

[[coverage.exclude]]
module = "cls_lane_config"
text = ["if (!passing) begin"]
reason = "The bridge keeps one request on the chain at a time and waits 128 cycles after its core side is reset, so no other message passes a lane while the lane sends its reply."

[[coverage.exclude]]
module = "cls_lane_config"
text = ["default: begin", "state <= IDLE;"]
reason = "Defensive default of the request sequence. The five states use every reachable code, and the reset puts the register in IDLE."

[[coverage.exclude]]
module = "cls_bridge_core"
text = ["cfg_in_reply ? cfg_in_op : STATUS_BAD_ADDRESS"]
reason = "The ring stop refuses every address outside regions 0 to 4, and in those regions some chain node owns every lane, bank and offset. With one request on the chain at a time no node is busy with another, so a request never comes back unclaimed. The BAD_ADDRESS arm is a defensive default."
