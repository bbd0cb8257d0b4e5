# Flow settings with signals allowed up to M9
include flow/config.mk
export MAX_ROUTING_LAYER = M9
