# Global route capacity at the top

# Leave M4 to M7 a lighter adjustment than the platform's 0.25. At 0.25 the
# horizontal traffic between the west column and the north strip, which passes
# the 11 um channel between the scoreboard and slice 0 and crosses slice 0 on
# M6, kept 26 to 38 gcells one track over after 30 extra iterations. The upper
# layers carry little elsewhere, and M2 and M3 keep their reserve for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
