name,figure,value
taniwha_dte,bench_cycles,3427
taniwha_dte,bench_rate_op0_elements_per_cycle,8
taniwha_dte,bench_rate_op100_elements_per_cycle,8
taniwha_dte,bench_rate_op101_elements_per_cycle,8
taniwha_dte,bench_rate_op102_elements_per_cycle,8
taniwha_dte,bench_rate_op103_elements_per_cycle,8
taniwha_dte,bench_rate_op104_elements_per_cycle,8
taniwha_dte,bench_rate_op105_elements_per_cycle,8
taniwha_dte,bench_rate_op106_elements_per_cycle,8
taniwha_dte,bench_rate_op107_elements_per_cycle,8
taniwha_dte,bench_rate_op108_elements_per_cycle,8
taniwha_dte,bench_rate_op109_elements_per_cycle,8
taniwha_dte,bench_rate_op10_elements_per_cycle,8
taniwha_dte,bench_rate_op110_elements_per_cycle,8
taniwha_dte,bench_rate_op111_elements_per_cycle,8
taniwha_dte,bench_rate_op112_elements_per_cycle,8
taniwha_dte,bench_rate_op113_elements_per_cycle,8
taniwha_dte,bench_rate_op114_elements_per_cycle,8
taniwha_dte,bench_rate_op115_elements_per_cycle,8
taniwha_dte,bench_rate_op116_elements_per_cycle,8
taniwha_dte,bench_rate_op117_elements_per_cycle,8
taniwha_dte,bench_rate_op118_elements_per_cycle,8
taniwha_dte,bench_rate_op119_elements_per_cycle,8
taniwha_dte,bench_rate_op11_elements_per_cycle,8
taniwha_dte,bench_rate_op120_elements_per_cycle,8
taniwha_dte,bench_rate_op121_elements_per_cycle,8
taniwha_dte,bench_rate_op122_elements_per_cycle,8
taniwha_dte,bench_rate_op123_elements_per_cycle,8
taniwha_dte,bench_rate_op124_elements_per_cycle,8
taniwha_dte,bench_rate_op125_elements_per_cycle,8
taniwha_dte,bench_rate_op126_elements_per_cycle,8
taniwha_dte,bench_rate_op127_elements_per_cycle,8
taniwha_dte,bench_rate_op128_elements_per_cycle,8
taniwha_dte,bench_rate_op129_elements_per_cycle,8
taniwha_dte,bench_rate_op12_elements_per_cycle,8
taniwha_dte,bench_rate_op130_elements_per_cycle,8
taniwha_dte,bench_rate_op131_elements_per_cycle,8
taniwha_dte,bench_rate_op132_elements_per_cycle,8
taniwha_dte,bench_rate_op133_elements_per_cycle,8
taniwha_dte,bench_rate_op134_elements_per_cycle,8
taniwha_dte,bench_rate_op135_elements_per_cycle,8.127
taniwha_dte,bench_rate_op136_elements_per_cycle,8.127
taniwha_dte,bench_rate_op137_elements_per_cycle,8.127
taniwha_dte,bench_rate_op138_elements_per_cycle,8.127
taniwha_dte,bench_rate_op139_elements_per_cycle,8.127
taniwha_dte,bench_rate_op13_elements_per_cycle,8
taniwha_dte,bench_rate_op140_elements_per_cycle,8.127
taniwha_dte,bench_rate_op141_elements_per_cycle,8.127
taniwha_dte,bench_rate_op142_elements_per_cycle,8.127
taniwha_dte,bench_rate_op143_elements_per_cycle,8.127
taniwha_dte,bench_rate_op144_elements_per_cycle,8.127
taniwha_dte,bench_rate_op145_elements_per_cycle,8.127
taniwha_dte,bench_rate_op146_elements_per_cycle,8.127
taniwha_dte,bench_rate_op147_elements_per_cycle,8.127
taniwha_dte,bench_rate_op148_elements_per_cycle,8.127
taniwha_dte,bench_rate_op149_elements_per_cycle,8.127
taniwha_dte,bench_rate_op14_elements_per_cycle,8
taniwha_dte,bench_rate_op150_elements_per_cycle,8.127
taniwha_dte,bench_rate_op151_elements_per_cycle,8.127
taniwha_dte,bench_rate_op152_elements_per_cycle,8.127
taniwha_dte,bench_rate_op153_elements_per_cycle,8.127
taniwha_dte,bench_rate_op154_elements_per_cycle,8.127
taniwha_dte,bench_rate_op155_elements_per_cycle,8.127
taniwha_dte,bench_rate_op156_elements_per_cycle,8.127
taniwha_dte,bench_rate_op157_elements_per_cycle,8.127
taniwha_dte,bench_rate_op158_elements_per_cycle,8.127
taniwha_dte,bench_rate_op159_elements_per_cycle,8.127
taniwha_dte,bench_rate_op15_elements_per_cycle,8
taniwha_dte,bench_rate_op160_elements_per_cycle,8.127
taniwha_dte,bench_rate_op161_elements_per_cycle,8.127
taniwha_dte,bench_rate_op162_elements_per_cycle,8.127
taniwha_dte,bench_rate_op163_elements_per_cycle,8.127
taniwha_dte,bench_rate_op164_elements_per_cycle,8.127
taniwha_dte,bench_rate_op165_elements_per_cycle,8.127
taniwha_dte,bench_rate_op166_elements_per_cycle,8.127
taniwha_dte,bench_rate_op167_elements_per_cycle,8.113
taniwha_dte,bench_rate_op168_elements_per_cycle,8.113
taniwha_dte,bench_rate_op169_elements_per_cycle,8.113
taniwha_dte,bench_rate_op16_elements_per_cycle,8
taniwha_dte,bench_rate_op170_elements_per_cycle,8.113
taniwha_dte,bench_rate_op171_elements_per_cycle,8.113
taniwha_dte,bench_rate_op172_elements_per_cycle,8.113
taniwha_dte,bench_rate_op173_elements_per_cycle,8.113
taniwha_dte,bench_rate_op174_elements_per_cycle,8.113
taniwha_dte,bench_rate_op175_elements_per_cycle,8.113
taniwha_dte,bench_rate_op176_elements_per_cycle,8.113
taniwha_dte,bench_rate_op177_elements_per_cycle,8.113
taniwha_dte,bench_rate_op178_elements_per_cycle,8.113
taniwha_dte,bench_rate_op179_elements_per_cycle,8.113
taniwha_dte,bench_rate_op17_elements_per_cycle,8
taniwha_dte,bench_rate_op180_elements_per_cycle,8.113
taniwha_dte,bench_rate_op181_elements_per_cycle,8.113
taniwha_dte,bench_rate_op182_elements_per_cycle,8.113
taniwha_dte,bench_rate_op183_elements_per_cycle,8.113
taniwha_dte,bench_rate_op184_elements_per_cycle,8.113
taniwha_dte,bench_rate_op185_elements_per_cycle,8.113
taniwha_dte,bench_rate_op186_elements_per_cycle,8.113
taniwha_dte,bench_rate_op187_elements_per_cycle,8.113
taniwha_dte,bench_rate_op188_elements_per_cycle,8.113
taniwha_dte,bench_rate_op189_elements_per_cycle,8.113
taniwha_dte,bench_rate_op18_elements_per_cycle,8
taniwha_dte,bench_rate_op190_elements_per_cycle,8.113
taniwha_dte,bench_rate_op191_elements_per_cycle,8.113
taniwha_dte,bench_rate_op192_elements_per_cycle,8.113
taniwha_dte,bench_rate_op193_elements_per_cycle,8.113
taniwha_dte,bench_rate_op194_elements_per_cycle,8.113
taniwha_dte,bench_rate_op195_elements_per_cycle,8.113
taniwha_dte,bench_rate_op196_elements_per_cycle,7.579
taniwha_dte,bench_rate_op197_elements_per_cycle,8.113
taniwha_dte,bench_rate_op198_elements_per_cycle,8.113
taniwha_dte,bench_rate_op199_elements_per_cycle,8.084
taniwha_dte,bench_rate_op19_elements_per_cycle,8
taniwha_dte,bench_rate_op1_elements_per_cycle,8
taniwha_dte,bench_rate_op200_elements_per_cycle,8.084
taniwha_dte,bench_rate_op201_elements_per_cycle,8.084
taniwha_dte,bench_rate_op202_elements_per_cycle,8.084
taniwha_dte,bench_rate_op203_elements_per_cycle,8.084
taniwha_dte,bench_rate_op204_elements_per_cycle,8.084
taniwha_dte,bench_rate_op205_elements_per_cycle,8.084
taniwha_dte,bench_rate_op206_elements_per_cycle,8.084
taniwha_dte,bench_rate_op207_elements_per_cycle,8.084
taniwha_dte,bench_rate_op208_elements_per_cycle,8.084
taniwha_dte,bench_rate_op209_elements_per_cycle,8.084
taniwha_dte,bench_rate_op20_elements_per_cycle,8
taniwha_dte,bench_rate_op210_elements_per_cycle,8.084
taniwha_dte,bench_rate_op211_elements_per_cycle,8.084
taniwha_dte,bench_rate_op212_elements_per_cycle,8.084
taniwha_dte,bench_rate_op213_elements_per_cycle,8.084
taniwha_dte,bench_rate_op214_elements_per_cycle,8.084
taniwha_dte,bench_rate_op215_elements_per_cycle,8.084
taniwha_dte,bench_rate_op216_elements_per_cycle,8.084
taniwha_dte,bench_rate_op217_elements_per_cycle,8.084
taniwha_dte,bench_rate_op218_elements_per_cycle,8.084
taniwha_dte,bench_rate_op219_elements_per_cycle,8.084
taniwha_dte,bench_rate_op21_elements_per_cycle,8
taniwha_dte,bench_rate_op220_elements_per_cycle,8.084
taniwha_dte,bench_rate_op221_elements_per_cycle,8.084
taniwha_dte,bench_rate_op222_elements_per_cycle,8.084
taniwha_dte,bench_rate_op223_elements_per_cycle,8.084
taniwha_dte,bench_rate_op224_elements_per_cycle,8.084
taniwha_dte,bench_rate_op225_elements_per_cycle,8.084
taniwha_dte,bench_rate_op226_elements_per_cycle,8.084
taniwha_dte,bench_rate_op227_elements_per_cycle,8.084
taniwha_dte,bench_rate_op228_elements_per_cycle,8.084
taniwha_dte,bench_rate_op229_elements_per_cycle,8.084
taniwha_dte,bench_rate_op22_elements_per_cycle,8
taniwha_dte,bench_rate_op230_elements_per_cycle,8.084
taniwha_dte,bench_rate_op231_elements_per_cycle,8.063
taniwha_dte,bench_rate_op232_elements_per_cycle,8.063
taniwha_dte,bench_rate_op233_elements_per_cycle,8.063
taniwha_dte,bench_rate_op234_elements_per_cycle,8.063
taniwha_dte,bench_rate_op235_elements_per_cycle,8.063
taniwha_dte,bench_rate_op236_elements_per_cycle,8.063
taniwha_dte,bench_rate_op237_elements_per_cycle,8.063
taniwha_dte,bench_rate_op238_elements_per_cycle,8.063
taniwha_dte,bench_rate_op239_elements_per_cycle,8.063
taniwha_dte,bench_rate_op23_elements_per_cycle,8
taniwha_dte,bench_rate_op240_elements_per_cycle,8.063
taniwha_dte,bench_rate_op241_elements_per_cycle,8.063
taniwha_dte,bench_rate_op242_elements_per_cycle,8.063
taniwha_dte,bench_rate_op243_elements_per_cycle,8.063
taniwha_dte,bench_rate_op244_elements_per_cycle,8.063
taniwha_dte,bench_rate_op245_elements_per_cycle,8.063
taniwha_dte,bench_rate_op246_elements_per_cycle,8.063
taniwha_dte,bench_rate_op247_elements_per_cycle,8.063
taniwha_dte,bench_rate_op248_elements_per_cycle,8.063
taniwha_dte,bench_rate_op249_elements_per_cycle,8.063
taniwha_dte,bench_rate_op24_elements_per_cycle,8
taniwha_dte,bench_rate_op250_elements_per_cycle,8.063
taniwha_dte,bench_rate_op251_elements_per_cycle,8.063
taniwha_dte,bench_rate_op252_elements_per_cycle,8.063
taniwha_dte,bench_rate_op253_elements_per_cycle,8.063
taniwha_dte,bench_rate_op254_elements_per_cycle,8.063
taniwha_dte,bench_rate_op255_elements_per_cycle,8.063
taniwha_dte,bench_rate_op256_elements_per_cycle,8.063
taniwha_dte,bench_rate_op257_elements_per_cycle,8.063
taniwha_dte,bench_rate_op258_elements_per_cycle,8.063
taniwha_dte,bench_rate_op259_elements_per_cycle,8.063
taniwha_dte,bench_rate_op25_elements_per_cycle,8
taniwha_dte,bench_rate_op260_elements_per_cycle,8.063
taniwha_dte,bench_rate_op261_elements_per_cycle,8.063
taniwha_dte,bench_rate_op262_elements_per_cycle,8.063
taniwha_dte,bench_rate_op263_elements_per_cycle,1.123
taniwha_dte,bench_rate_op264_elements_per_cycle,1.123
taniwha_dte,bench_rate_op26_elements_per_cycle,8
taniwha_dte,bench_rate_op27_elements_per_cycle,8
taniwha_dte,bench_rate_op28_elements_per_cycle,8
taniwha_dte,bench_rate_op29_elements_per_cycle,8
taniwha_dte,bench_rate_op2_elements_per_cycle,8
taniwha_dte,bench_rate_op30_elements_per_cycle,8
taniwha_dte,bench_rate_op31_elements_per_cycle,8
taniwha_dte,bench_rate_op32_elements_per_cycle,8
taniwha_dte,bench_rate_op33_elements_per_cycle,8
taniwha_dte,bench_rate_op34_elements_per_cycle,8
taniwha_dte,bench_rate_op35_elements_per_cycle,8
taniwha_dte,bench_rate_op36_elements_per_cycle,8
taniwha_dte,bench_rate_op37_elements_per_cycle,8
taniwha_dte,bench_rate_op38_elements_per_cycle,8
taniwha_dte,bench_rate_op39_elements_per_cycle,8
taniwha_dte,bench_rate_op3_elements_per_cycle,8
taniwha_dte,bench_rate_op40_elements_per_cycle,8
taniwha_dte,bench_rate_op41_elements_per_cycle,8
taniwha_dte,bench_rate_op42_elements_per_cycle,8
taniwha_dte,bench_rate_op43_elements_per_cycle,8
taniwha_dte,bench_rate_op44_elements_per_cycle,8
taniwha_dte,bench_rate_op45_elements_per_cycle,8
taniwha_dte,bench_rate_op46_elements_per_cycle,8
taniwha_dte,bench_rate_op47_elements_per_cycle,8
taniwha_dte,bench_rate_op48_elements_per_cycle,8
taniwha_dte,bench_rate_op49_elements_per_cycle,8
taniwha_dte,bench_rate_op4_elements_per_cycle,1.018
taniwha_dte,bench_rate_op50_elements_per_cycle,8
taniwha_dte,bench_rate_op51_elements_per_cycle,8
taniwha_dte,bench_rate_op52_elements_per_cycle,8
taniwha_dte,bench_rate_op53_elements_per_cycle,8
taniwha_dte,bench_rate_op54_elements_per_cycle,8
taniwha_dte,bench_rate_op55_elements_per_cycle,8
taniwha_dte,bench_rate_op56_elements_per_cycle,8
taniwha_dte,bench_rate_op57_elements_per_cycle,8
taniwha_dte,bench_rate_op58_elements_per_cycle,8
taniwha_dte,bench_rate_op59_elements_per_cycle,8
taniwha_dte,bench_rate_op5_elements_per_cycle,1.018
taniwha_dte,bench_rate_op60_elements_per_cycle,8
taniwha_dte,bench_rate_op61_elements_per_cycle,8
taniwha_dte,bench_rate_op62_elements_per_cycle,8
taniwha_dte,bench_rate_op63_elements_per_cycle,8
taniwha_dte,bench_rate_op64_elements_per_cycle,7.481
taniwha_dte,bench_rate_op65_elements_per_cycle,7.481
taniwha_dte,bench_rate_op66_elements_per_cycle,7.481
taniwha_dte,bench_rate_op67_elements_per_cycle,8
taniwha_dte,bench_rate_op68_elements_per_cycle,8
taniwha_dte,bench_rate_op69_elements_per_cycle,8
taniwha_dte,bench_rate_op6_elements_per_cycle,1.018
taniwha_dte,bench_rate_op70_elements_per_cycle,8
taniwha_dte,bench_rate_op71_elements_per_cycle,8
taniwha_dte,bench_rate_op72_elements_per_cycle,8
taniwha_dte,bench_rate_op73_elements_per_cycle,8
taniwha_dte,bench_rate_op74_elements_per_cycle,8
taniwha_dte,bench_rate_op75_elements_per_cycle,8
taniwha_dte,bench_rate_op76_elements_per_cycle,8
taniwha_dte,bench_rate_op77_elements_per_cycle,8
taniwha_dte,bench_rate_op78_elements_per_cycle,8
taniwha_dte,bench_rate_op79_elements_per_cycle,8
taniwha_dte,bench_rate_op7_elements_per_cycle,8
taniwha_dte,bench_rate_op80_elements_per_cycle,8
taniwha_dte,bench_rate_op81_elements_per_cycle,8
taniwha_dte,bench_rate_op82_elements_per_cycle,8
taniwha_dte,bench_rate_op83_elements_per_cycle,8
taniwha_dte,bench_rate_op84_elements_per_cycle,8
taniwha_dte,bench_rate_op85_elements_per_cycle,8
taniwha_dte,bench_rate_op86_elements_per_cycle,8
taniwha_dte,bench_rate_op87_elements_per_cycle,8
taniwha_dte,bench_rate_op88_elements_per_cycle,8
taniwha_dte,bench_rate_op89_elements_per_cycle,8
taniwha_dte,bench_rate_op8_elements_per_cycle,8
taniwha_dte,bench_rate_op90_elements_per_cycle,8
taniwha_dte,bench_rate_op91_elements_per_cycle,8
taniwha_dte,bench_rate_op92_elements_per_cycle,8
taniwha_dte,bench_rate_op93_elements_per_cycle,8
taniwha_dte,bench_rate_op94_elements_per_cycle,8
taniwha_dte,bench_rate_op95_elements_per_cycle,8
taniwha_dte,bench_rate_op96_elements_per_cycle,8
taniwha_dte,bench_rate_op97_elements_per_cycle,8
taniwha_dte,bench_rate_op98_elements_per_cycle,8
taniwha_dte,bench_rate_op99_elements_per_cycle,8
taniwha_dte,bench_rate_op9_elements_per_cycle,8
taniwha_dte,bench_throughput_gbps,74.85
taniwha_dte,cell_area_um2,32396.4
taniwha_dte,core_area_um2,89784.8
taniwha_dte,die_area_um2,92446.1
taniwha_dte,excepted_endpoints,178
taniwha_dte,exceptions,10
taniwha_dte,hold_slack_ns,0.004278
taniwha_dte,max_delays_ns,0.855
taniwha_dte,period_ns,0.855
taniwha_dte,power_mw,275.267
taniwha_dte,setup_slack_ns,0.015629
taniwha_dte,synth_cells,146617
taniwha_dte,timed_endpoints,197937
taniwha_dte,wire_length_um,2.32169e+06
