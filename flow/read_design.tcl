# Libraries, views and constraints of edec, for every layout stage
source $env(FLOW_SETTINGS)
set platform $env(PLATFORM_DIR)
set build $env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x34 fakeram7_2048x39 fakeram_256x64} { read_lef $platform/lef/$macro.lef }
read_lef $env(PLL_LEF)

foreach lib $env(SLOW_LIBS) { read_liberty $lib }
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_liberty $env(PLL_LIB)
