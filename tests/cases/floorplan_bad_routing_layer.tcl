# Signals allowed onto M7, which the top keeps for its north pins
set signal_layers M2-M7
[ord::get_db_block] setMaxRoutingLayer 7
