# Coverage exclusions of cls_lane, each with its reason

[[coverage.exclude]]
module = "cls_lane_config"
text = ["if (init_done) begin"]
reason = "The bridge sends a configuration request only while INIT_DONE is set, and INIT_DONE rises after every lane's own node memory pass, so a request never reaches SLOT_ASK with the lane's init_done low."

[[coverage.exclude]]
module = "cls_lane_config"
text = ["if (!passing) begin"]
reason = "The bridge keeps one request on the chain at a time and waits 128 cycles after its core side is reset, so no other message passes a lane while the lane sends its reply."

[[coverage.exclude]]
module = "cls_lane_config"
text = ["default: begin"]
reason = "Defensive default of the request sequence. Five of the eight codes of the state register are states, every transition leads to one of them, and the reset loads IDLE."
