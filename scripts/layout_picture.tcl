set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(LAYOUT_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
