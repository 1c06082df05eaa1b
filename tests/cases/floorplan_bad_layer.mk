# Bad input for scripts/check_floorplan.py: signals allowed up to TopMetal1
export MAX_ROUTING_LAYER = TopMetal1
