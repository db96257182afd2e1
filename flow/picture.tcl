# Layout picture from a DEF, for the README and for looking at a stage
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(KL_DEF)

save_image -resolution $::env(KL_RESOLUTION) $::env(KL_PNG)
