# Layout picture

# Read the layout
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_def $env(PICTURE_DEF)

# Draw it
save_image -width $env(PICTURE_WIDTH) $env(PICTURE)
