set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x256.lef $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
