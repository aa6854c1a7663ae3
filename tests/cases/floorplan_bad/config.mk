# Top settings with signals allowed on M8

export CHANNEL_UM = 12
export KEEP_OUT_UM = 2
export MAX_ROUTING_LAYER = M8
