# Layout settings for a floorplan that breaks the targets on purpose
export UTILIZATION_TARGET = 0.64
export ASPECT_TARGET = 1.6
export MACRO_HALO = 1.0
export IO_PLACER_H = M4 M8
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
