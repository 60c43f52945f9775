# metal-only route of listed nets on a routed database, which the post-route ECO stage's metal-only mode runs
# the nets are routed on these layers alone, and every other net keeps its wiring
METAL_ROUTE_LAYERS ?= met1 met3
export METAL_ROUTE_LAYERS
