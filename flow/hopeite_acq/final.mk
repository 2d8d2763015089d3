# Fill and GDS
export USE_FILL = 1
