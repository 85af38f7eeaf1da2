# Layout settings with signals let onto met5

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
