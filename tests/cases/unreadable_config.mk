# A flow configuration that lost its floorplan settings
export DESIGN_NAME = rfi_canceller
export PLATFORM = asap7
