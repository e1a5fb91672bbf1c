# Picture of the routed trial parent (DEF_FILE, IMAGE, IMAGE_WIDTH, with QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
read_def $::env(DEF_FILE)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
