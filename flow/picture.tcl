# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {1024x32 256x32 512x64} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
  read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -resolution 1.0 $::env(FLOW_IMAGE)
