include = "signoff/mauke_dct.limits.toml"
design = "design.json"

[vars]
layout = "build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.def"
layout_gds = "build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.gds"
eco_start = "build/release-1.0/build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.def"

[files]
synth = "build/synth/mauke_dct.v"
def = "$layout"
gds = "$layout_gds"

# ECO
# The functional ECO of the frame_pred_frame_dct setting goes onto the routed layout of release 1.0,
# which eco_start names. The list of exceptions is written by flow/eco/compare_def.py from the start and
# the final DEF (frozen_except.toml beside the ECO's results). Every other cell and wire is as it was.
[frozen]
start = "$eco_start"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = [
    # new cells and nets of the patch and of its repair, and the spare cells
    "eco_*", "spare_*",
    # 858 gates and nets that the patch left without a load
    "_02354_", "_02507_", "_02508_", "_02509_", "_02514_", "_02515_", "_02516_", "_02517_", "_02518_",
    "_02519_", "_02520_", "_02521_", "_03213_", "_03215_", "_03219_", "_03220_", "_03221_", "_03222_",
    "_03223_", "_03224_", "_03225_", "_03226_", "_03227_", "_03228_", "_03229_", "_03231_", "_03232_",
    "_03233_", "_03235_", "_03236_", "_03237_", "_03238_", "_03239_", "_03241_", "_03243_", "_03244_",
    "_03245_", "_03246_", "_03248_", "_03249_", "_03250_", "_03251_", "_03252_", "_03255_", "_03256_",
    "_03263_", "_03264_", "_03265_", "_03266_", "_03267_", "_03271_", "_03274_", "_03275_", "_03276_",
    "_03278_", "_03280_", "_03281_", "_03282_", "_03283_", "_03284_", "_03285_", "_03287_", "_03288_",
    "_03289_", "_03290_", "_03291_", "_03293_", "_03295_", "_03296_", "_03298_", "_03301_", "_03302_",
    "_03303_", "_03305_", "_03306_", "_03307_", "_03308_", "_03309_", "_03310_", "_03311_", "_03312_",
    "_03313_", "_03314_", "_03315_", "_03316_", "_03317_", "_03318_", "_03319_", "_03320_", "_03321_",
    "_03322_", "_03323_", "_03324_", "_03325_", "_03326_", "_03327_", "_03328_", "_03331_", "_03332_",
    "_03414_", "_03415_", "_03416_", "_03417_", "_03418_", "_03419_", "_03420_", "_03421_", "_03423_",
    "_03424_", "_03427_", "_03428_", "_03429_", "_03430_", "_03431_", "_03432_", "_03433_", "_03434_",
    "_03435_", "_03436_", "_03437_", "_03438_", "_03439_", "_03440_", "_03441_", "_03443_", "_03445_",
    "_03446_", "_03448_", "_03449_", "_03450_", "_03451_", "_03452_", "_03453_", "_03454_", "_03455_",
    "_03456_", "_03457_", "_03460_", "_03461_", "_03462_", "_03463_", "_03464_", "_03466_", "_03469_",
    "_03472_", "_03473_", "_03474_", "_03475_", "_03476_", "_03477_", "_03478_", "_03479_", "_03480_",
    "_03481_", "_03482_", "_03483_", "_03484_", "_03485_", "_03486_", "_03487_", "_03488_", "_03489_",
    "_03490_", "_03491_", "_03492_", "_03493_", "_03495_", "_03496_", "_03497_", "_03498_", "_03499_",
    "_03500_", "_03501_", "_03502_", "_03503_", "_03504_", "_03505_", "_03506_", "_03507_", "_03508_",
    "_03509_", "_03510_", "_03511_", "_03512_", "_03513_", "_03515_", "_03516_", "_03517_", "_03518_",
    "_03519_", "_03520_", "_03521_", "_10429_", "_10430_", "_10431_", "_10432_", "_10433_", "_10435_",
    "_10437_", "_10438_", "_10439_", "_10440_", "_10441_", "_10442_", "_10443_", "_10444_", "_10445_",
    "_10446_", "_10447_", "_10448_", "_10449_", "_10450_", "_10451_", "_10452_", "_10453_", "_10454_",
    "_10455_", "_10456_", "_10457_", "_10458_", "_10459_", "_10460_", "_10461_", "_10462_", "_10463_",
    "_10464_", "_10465_", "_10466_", "_10467_", "_10469_", "_10470_", "_10471_", "_10472_", "_10473_",
    "_10474_", "_10475_", "_10479_", "_10480_", "_10481_", "_10482_", "_10483_", "_10484_", "_10485_",
    "_10486_", "_10487_", "_10488_", "_10489_", "_10490_", "_10491_", "_10492_", "_10493_", "_10494_",
    "_10495_", "_10496_", "_10497_", "_10498_", "_10499_", "_10500_", "_10501_", "_10502_", "_10503_",
    "_10504_", "_10505_", "_10506_", "_10507_", "_10508_", "_10509_", "_10510_", "_10511_", "_10512_",
    "_10513_", "_10514_", "_10515_", "_10516_", "_10517_", "_10518_", "_10519_", "_10520_", "_10521_",
    "_10522_", "_10523_", "_10524_", "_10525_", "_10526_", "_10527_", "_10528_", "_10530_", "_10531_",
    "_10533_", "_10534_", "_10535_", "_10536_", "_10537_", "_10539_", "_10540_", "_10542_", "_10543_",
    "_10544_", "_10545_", "_10546_", "_10547_", "_10548_", "_10549_", "_10550_", "_10551_", "_10552_",
    "_10553_", "_10554_", "_10555_", "_10556_", "_10557_", "_10558_", "_10559_", "_10560_", "_10561_",
    "_10562_", "_10563_", "_10564_", "_10565_", "_10566_", "_10567_", "_10568_", "_10569_", "_10570_",
    "_10571_", "_10572_", "_10573_", "_10574_", "_10575_", "_10577_", "_10578_", "_10579_", "_10580_",
    "_10581_", "_10582_", "_10583_", "_10584_", "_10585_", "_10586_", "_10587_", "_10588_", "_10589_",
    "_10590_", "_10591_", "_10592_", "_10593_", "_10594_", "_10595_", "_10596_", "_10597_", "_10598_",
    "_10599_", "_10600_", "_10601_", "_10602_", "_10603_", "_10604_", "_10605_", "_10606_", "_10607_",
    "_10608_", "_10609_", "_10610_", "_10611_", "_10612_", "_10613_", "_10614_", "_10615_", "_10616_",
    "_10617_", "_10618_", "_10619_", "_10620_", "_10621_", "_10622_", "_10623_", "_10624_", "_10625_",
    "_10626_", "_10627_", "_10628_", "_10629_", "_28131_", "_30949_", "_31102_", "_31103_", "_31104_",
    "_31109_", "_31110_", "_31111_", "_31112_", "_31113_", "_31114_", "_31115_", "_31116_", "_31808_",
    "_31810_", "_31814_", "_31815_", "_31816_", "_31817_", "_31818_", "_31819_", "_31820_", "_31821_",
    "_31822_", "_31823_", "_31824_", "_31826_", "_31827_", "_31828_", "_31830_", "_31831_", "_31832_",
    "_31833_", "_31834_", "_31836_", "_31838_", "_31839_", "_31840_", "_31841_", "_31843_", "_31844_",
    "_31845_", "_31846_", "_31847_", "_31850_", "_31851_", "_31858_", "_31859_", "_31860_", "_31861_",
    "_31862_", "_31866_", "_31869_", "_31870_", "_31871_", "_31873_", "_31875_", "_31876_", "_31877_",
    "_31878_", "_31879_", "_31880_", "_31882_", "_31883_", "_31884_", "_31885_", "_31886_", "_31888_",
    "_31890_", "_31891_", "_31893_", "_31896_", "_31897_", "_31898_", "_31900_", "_31901_", "_31902_",
    "_31903_", "_31904_", "_31905_", "_31906_", "_31907_", "_31908_", "_31909_", "_31910_", "_31911_",
    "_31912_", "_31913_", "_31914_", "_31915_", "_31916_", "_31917_", "_31918_", "_31919_", "_31920_",
    "_31921_", "_31922_", "_31923_", "_31926_", "_31927_", "_32009_", "_32010_", "_32011_", "_32012_",
    "_32013_", "_32014_", "_32015_", "_32016_", "_32018_", "_32019_", "_32022_", "_32023_", "_32024_",
    "_32025_", "_32026_", "_32027_", "_32028_", "_32029_", "_32030_", "_32031_", "_32032_", "_32033_",
    "_32034_", "_32035_", "_32036_", "_32038_", "_32040_", "_32041_", "_32043_", "_32044_", "_32045_",
    "_32046_", "_32047_", "_32048_", "_32049_", "_32050_", "_32051_", "_32052_", "_32055_", "_32056_",
    "_32057_", "_32058_", "_32059_", "_32061_", "_32064_", "_32067_", "_32068_", "_32069_", "_32070_",
    "_32071_", "_32072_", "_32073_", "_32074_", "_32075_", "_32076_", "_32077_", "_32078_", "_32079_",
    "_32080_", "_32081_", "_32082_", "_32083_", "_32084_", "_32085_", "_32086_", "_32087_", "_32088_",
    "_32090_", "_32091_", "_32092_", "_32093_", "_32094_", "_32095_", "_32096_", "_32097_", "_32098_",
    "_32099_", "_32100_", "_32101_", "_32102_", "_32103_", "_32104_", "_32105_", "_32106_", "_32107_",
    "_32108_", "_32110_", "_32111_", "_32112_", "_32113_", "_32114_", "_32115_", "_32116_", "_39024_",
    "_39025_", "_39026_", "_39027_", "_39028_", "_39030_", "_39032_", "_39033_", "_39034_", "_39035_",
    "_39036_", "_39037_", "_39038_", "_39039_", "_39040_", "_39041_", "_39042_", "_39043_", "_39044_",
    "_39045_", "_39046_", "_39047_", "_39048_", "_39049_", "_39050_", "_39051_", "_39052_", "_39053_",
    "_39054_", "_39055_", "_39056_", "_39057_", "_39058_", "_39059_", "_39060_", "_39061_", "_39062_",
    "_39064_", "_39065_", "_39066_", "_39067_", "_39068_", "_39069_", "_39070_", "_39074_", "_39075_",
    "_39076_", "_39077_", "_39078_", "_39079_", "_39080_", "_39081_", "_39082_", "_39083_", "_39084_",
    "_39085_", "_39086_", "_39087_", "_39088_", "_39089_", "_39090_", "_39091_", "_39092_", "_39093_",
    "_39094_", "_39095_", "_39096_", "_39097_", "_39098_", "_39099_", "_39100_", "_39101_", "_39102_",
    "_39103_", "_39104_", "_39105_", "_39106_", "_39107_", "_39108_", "_39109_", "_39110_", "_39111_",
    "_39112_", "_39113_", "_39114_", "_39115_", "_39116_", "_39117_", "_39118_", "_39119_", "_39120_",
    "_39121_", "_39122_", "_39123_", "_39125_", "_39126_", "_39128_", "_39129_", "_39130_", "_39131_",
    "_39132_", "_39134_", "_39135_", "_39137_", "_39138_", "_39139_", "_39140_", "_39141_", "_39142_",
    "_39143_", "_39144_", "_39145_", "_39146_", "_39147_", "_39148_", "_39149_", "_39150_", "_39151_",
    "_39152_", "_39153_", "_39154_", "_39155_", "_39156_", "_39157_", "_39158_", "_39159_", "_39160_",
    "_39161_", "_39162_", "_39163_", "_39164_", "_39165_", "_39166_", "_39167_", "_39168_", "_39169_",
    "_39170_", "_39172_", "_39173_", "_39174_", "_39175_", "_39176_", "_39177_", "_39178_", "_39179_",
    "_39180_", "_39181_", "_39182_", "_39183_", "_39184_", "_39185_", "_39186_", "_39187_", "_39188_",
    "_39189_", "_39190_", "_39191_", "_39192_", "_39193_", "_39194_", "_39195_", "_39196_", "_39197_",
    "_39198_", "_39199_", "_39200_", "_39201_", "_39202_", "_39203_", "_39204_", "_39205_", "_39206_",
    "_39207_", "_39208_", "_39209_", "_39210_", "_39211_", "_39212_", "_39213_", "_39214_", "_39215_",
    "_39216_", "_39217_", "_39218_", "_39219_", "_39220_", "_39221_", "_39222_", "_39223_", "_39224_",
    "_56726_", "fanout13981", "fanout13982", "net10525", "net10526", "net10815", "net11660", "net12700",
    "net12946", "net12947", "net12948", "net13057", "net13058", "net13059", "net13060", "net13061",
    "net13719", "net13720", "net6081", "net6082", "net6763", "net6770", "net6771", "net6775", "net6783",
    "net6861", "net6864", "net6865", "net6866", "net6867", "net6868", "net6869", "net6870", "net6871",
    "net6872", "net6873", "net6874", "net6875", "net6876", "net6877", "net6878", "net8391", "net8392",
    "net8419", "net8422", "net9128", "net9129", "net9132", "net9137", "rebuffer10525", "rebuffer10526",
    "rebuffer10815", "rebuffer11660", "rebuffer12700", "rebuffer12946", "rebuffer12947", "rebuffer12948",
    "rebuffer13057", "rebuffer13058", "rebuffer13059", "rebuffer13060", "rebuffer13061", "rebuffer6081",
    "rebuffer6082", "rebuffer6763", "rebuffer6770", "rebuffer6771", "rebuffer6775", "rebuffer6783",
    "rebuffer6861", "rebuffer6864", "rebuffer6865", "rebuffer6866", "rebuffer6867", "rebuffer6868",
    "rebuffer6869", "rebuffer6870", "rebuffer6871", "rebuffer6872", "rebuffer6873", "rebuffer6874",
    "rebuffer6875", "rebuffer6876", "rebuffer6877", "rebuffer6878", "rebuffer8391", "rebuffer8392",
    "rebuffer8419", "rebuffer8422", "rebuffer9128", "rebuffer9129", "rebuffer9132", "rebuffer9137",
    # 280 nets of the start layout whose pins the patch changed
    "_00001_", "_00002_", "_00003_", "_01043_", "_01045_", "_02330_", "_02333_", "_02340_", "_02342_",
    "_02357_", "_02359_", "_02363_", "_02367_", "_02374_", "_02377_", "_02409_", "_02426_", "_02428_",
    "_02435_", "_02437_", "_02441_", "_02460_", "_02467_", "_02495_", "_02513_", "_02668_", "_02669_",
    "_02791_", "_02941_", "_03211_", "_03212_", "_03214_", "_03216_", "_03217_", "_03218_", "_03230_",
    "_03234_", "_03240_", "_03242_", "_03247_", "_03257_", "_03262_", "_03422_", "_03425_", "_03426_",
    "_03442_", "_03444_", "_03447_", "_03458_", "_03459_", "_04485_", "_04490_", "_04493_", "_04510_",
    "_04515_", "_04520_", "_04529_", "_04532_", "clknet_leaf_80_clk", "clknet_leaf_82_clk",
    "clknet_leaf_87_clk", "net10141", "net10308", "net10859", "net12444", "net12697", "net12699", "net12999",
    "net6059", "net8643", "net8648", "net9417", "u_ctrl.bank0[4]", "u_ctrl.bank1[4]", "u_ctrl.bank_index",
    "u_ctrl.hs_rdata[5]", "u_decision.cost_q[0][0]", "u_decision.cost_q[0][10]", "u_decision.cost_q[0][11]",
    "u_decision.cost_q[0][13]", "u_decision.cost_q[0][15]", "u_decision.cost_q[0][16]",
    "u_decision.cost_q[0][17]", "u_decision.cost_q[0][18]", "u_decision.cost_q[0][19]",
    "u_decision.cost_q[0][1]", "u_decision.cost_q[0][20]", "u_decision.cost_q[0][21]",
    "u_decision.cost_q[0][22]", "u_decision.cost_q[0][24]", "u_decision.cost_q[0][26]",
    "u_decision.cost_q[0][28]", "u_decision.cost_q[0][29]", "u_decision.cost_q[0][2]",
    "u_decision.cost_q[0][30]", "u_decision.cost_q[0][3]", "u_decision.cost_q[0][4]",
    "u_decision.cost_q[0][5]", "u_decision.cost_q[0][6]", "u_decision.cost_q[0][7]",
    "u_decision.cost_q[0][8]", "u_decision.cost_q[0][9]", "u_decision.cost_q[1][0]",
    "u_decision.cost_q[1][10]", "u_decision.cost_q[1][11]", "u_decision.cost_q[1][12]",
    "u_decision.cost_q[1][13]", "u_decision.cost_q[1][14]", "u_decision.cost_q[1][15]",
    "u_decision.cost_q[1][16]", "u_decision.cost_q[1][17]", "u_decision.cost_q[1][18]",
    "u_decision.cost_q[1][19]", "u_decision.cost_q[1][1]", "u_decision.cost_q[1][20]",
    "u_decision.cost_q[1][21]", "u_decision.cost_q[1][22]", "u_decision.cost_q[1][23]",
    "u_decision.cost_q[1][24]", "u_decision.cost_q[1][25]", "u_decision.cost_q[1][26]",
    "u_decision.cost_q[1][27]", "u_decision.cost_q[1][28]", "u_decision.cost_q[1][29]",
    "u_decision.cost_q[1][2]", "u_decision.cost_q[1][30]", "u_decision.cost_q[1][31]",
    "u_decision.cost_q[1][32]", "u_decision.cost_q[1][3]", "u_decision.cost_q[1][4]",
    "u_decision.cost_q[1][5]", "u_decision.cost_q[1][6]", "u_decision.cost_q[1][7]",
    "u_decision.cost_q[1][8]", "u_decision.cost_q[1][9]", "u_decision.dec_ctx[4]", "u_decision.dec_field",
    "u_decision.full_alternate[0][0]", "u_decision.full_alternate[0][10]", "u_decision.full_alternate[0][11]",
    "u_decision.full_alternate[0][12]", "u_decision.full_alternate[0][13]",
    "u_decision.full_alternate[0][14]", "u_decision.full_alternate[0][15]",
    "u_decision.full_alternate[0][16]", "u_decision.full_alternate[0][1]", "u_decision.full_alternate[0][2]",
    "u_decision.full_alternate[0][3]", "u_decision.full_alternate[0][4]", "u_decision.full_alternate[0][5]",
    "u_decision.full_alternate[0][6]", "u_decision.full_alternate[0][7]", "u_decision.full_alternate[0][8]",
    "u_decision.full_alternate[0][9]", "u_decision.full_alternate[1][0]", "u_decision.full_alternate[1][10]",
    "u_decision.full_alternate[1][11]", "u_decision.full_alternate[1][12]",
    "u_decision.full_alternate[1][13]", "u_decision.full_alternate[1][14]",
    "u_decision.full_alternate[1][15]", "u_decision.full_alternate[1][16]", "u_decision.full_alternate[1][1]",
    "u_decision.full_alternate[1][2]", "u_decision.full_alternate[1][3]", "u_decision.full_alternate[1][4]",
    "u_decision.full_alternate[1][5]", "u_decision.full_alternate[1][6]", "u_decision.full_alternate[1][7]",
    "u_decision.full_alternate[1][8]", "u_decision.full_alternate[1][9]", "u_decision.full_zigzag[0][0]",
    "u_decision.full_zigzag[0][10]", "u_decision.full_zigzag[0][11]", "u_decision.full_zigzag[0][12]",
    "u_decision.full_zigzag[0][13]", "u_decision.full_zigzag[0][14]", "u_decision.full_zigzag[0][15]",
    "u_decision.full_zigzag[0][16]", "u_decision.full_zigzag[0][1]", "u_decision.full_zigzag[0][2]",
    "u_decision.full_zigzag[0][3]", "u_decision.full_zigzag[0][4]", "u_decision.full_zigzag[0][5]",
    "u_decision.full_zigzag[0][6]", "u_decision.full_zigzag[0][7]", "u_decision.full_zigzag[0][8]",
    "u_decision.full_zigzag[0][9]", "u_decision.full_zigzag[1][0]", "u_decision.full_zigzag[1][10]",
    "u_decision.full_zigzag[1][11]", "u_decision.full_zigzag[1][12]", "u_decision.full_zigzag[1][13]",
    "u_decision.full_zigzag[1][14]", "u_decision.full_zigzag[1][15]", "u_decision.full_zigzag[1][16]",
    "u_decision.full_zigzag[1][1]", "u_decision.full_zigzag[1][2]", "u_decision.full_zigzag[1][3]",
    "u_decision.full_zigzag[1][4]", "u_decision.full_zigzag[1][5]", "u_decision.full_zigzag[1][6]",
    "u_decision.full_zigzag[1][7]", "u_decision.full_zigzag[1][8]", "u_decision.full_zigzag[1][9]",
    "u_decision.lower_alternate[0]", "u_decision.lower_alternate[10]", "u_decision.lower_alternate[11]",
    "u_decision.lower_alternate[12]", "u_decision.lower_alternate[13]", "u_decision.lower_alternate[14]",
    "u_decision.lower_alternate[15]", "u_decision.lower_alternate[16]", "u_decision.lower_alternate[1]",
    "u_decision.lower_alternate[2]", "u_decision.lower_alternate[3]", "u_decision.lower_alternate[4]",
    "u_decision.lower_alternate[5]", "u_decision.lower_alternate[6]", "u_decision.lower_alternate[7]",
    "u_decision.lower_alternate[8]", "u_decision.lower_alternate[9]", "u_decision.lower_zigzag[0]",
    "u_decision.lower_zigzag[10]", "u_decision.lower_zigzag[11]", "u_decision.lower_zigzag[12]",
    "u_decision.lower_zigzag[13]", "u_decision.lower_zigzag[14]", "u_decision.lower_zigzag[15]",
    "u_decision.lower_zigzag[16]", "u_decision.lower_zigzag[1]", "u_decision.lower_zigzag[2]",
    "u_decision.lower_zigzag[3]", "u_decision.lower_zigzag[4]", "u_decision.lower_zigzag[5]",
    "u_decision.lower_zigzag[6]", "u_decision.lower_zigzag[7]", "u_decision.lower_zigzag[8]",
    "u_decision.lower_zigzag[9]", "u_decision.predictor[0][0]", "u_decision.predictor[0][10]",
    "u_decision.predictor[0][1]", "u_decision.predictor[0][2]", "u_decision.predictor[0][3]",
    "u_decision.predictor[0][4]", "u_decision.predictor[0][5]", "u_decision.predictor[0][6]",
    "u_decision.predictor[0][8]", "u_decision.predictor[0][9]", "u_decision.predictor[1][0]",
    "u_decision.predictor[1][10]", "u_decision.predictor[1][1]", "u_decision.predictor[1][2]",
    "u_decision.predictor[1][3]", "u_decision.predictor[1][4]", "u_decision.predictor[1][5]",
    "u_decision.predictor[1][6]", "u_decision.predictor[1][8]", "u_decision.predictor[1][9]",
    "u_decision.predictor[2][0]", "u_decision.predictor[2][10]", "u_decision.predictor[2][1]",
    "u_decision.predictor[2][2]", "u_decision.predictor[2][3]", "u_decision.predictor[2][4]",
    "u_decision.predictor[2][5]", "u_decision.predictor[2][6]", "u_decision.predictor[2][8]",
    "u_decision.predictor[2][9]", "u_decision.stage_valid[6]", "u_decision.total_alternate[21]",
    "u_decision.total_alternate[5]", "u_decision.total_mbs[5]", "u_decision.total_zigzag[21]",
    "u_decision.total_zigzag[5]", "u_frame.u_col.sum_q[0][17]", "u_frame.u_lv1.bist_fail",
    "u_frame.u_rc.a_q[21]", "u_frame.u_rc.a_q[5]", "u_ring.hs_wdata[5]",
    # new nets that carry the names of new registers
    "u_ctrl.bank0[5]", "u_ctrl.bank1[5]", "u_ctrl.next_settings[5]",
]
reason = "the patch adds cells and nets (eco_*) and spare cells (spare_*), sweeps the gates it leaves without a load, and changes the pins of the nets it rewires"

# SUPPLY PADS
# Centres of the ten TopMetal1 pads. The floorplan sets them from the die width, so they move with the
# die until the outline is frozen.
[power]
sources.VDD = [["TopMetal1", 328.96, 1510.78], ["TopMetal1", 988.96, 1510.78], ["TopMetal1", 1648.96, 1510.78],
               ["TopMetal1", 328.96, 5.0], ["TopMetal1", 1288.96, 5.0]]
sources.VSS = [["TopMetal1", 298.96, 1510.78], ["TopMetal1", 958.96, 1510.78], ["TopMetal1", 1618.96, 1510.78],
               ["TopMetal1", 298.96, 5.0], ["TopMetal1", 1318.96, 5.0]]

# MACROS
# Our own SRAM models behave as the kit's at the pins and take faults from the testbench's package.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_bist_done", "u_ctrl.hs_ack", "u_ring.hs_req"]
reason = "handshake request and acknowledge, and the BIST done level, each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage1", "u_rst_ring.stage2"]
reason = "the ring reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_addr", "u_ring.hs_wdata", "u_ring.hs_write"]
reason = "held by the ring node while hs_req is high, and read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.hs_rdata", "u_ctrl.hs_abort"]
reason = "held by the core while hs_ack is high, and read by the ring node only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.core_bist_fail"]
reason = "changes only when BIST done rises and is held while it is high; the ring node copies it only while the synchronized done is high"

# DECKS
# The kit's extra rules run on one core and took over an hour on this 3 mm2 die; a release of a
# design over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# FAULTS
# Each of the project's own netlist and grid checks is shown failing on a copy of the layout with one
# planted fault.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/plant.py scan-enable build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.v"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.v"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/faults/plant.py reset-pin build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.v"
command = "make reset-x"
says = "RESET X FAIL"
needs = ["build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.v"]

# The grid fault needs the currents of a sign-off run on the same layout, which make check-em keeps in
# the checks folder after the run, so it is planted only in the release run that follows.
[[fault]]
name = "strap_narrowed"
build = "python3 tests/faults/plant.py narrow-strap build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.def"
command = "make check-em EM_IR_DIR=build/checks/em"
says = "EM FAIL"
needs = ["build/eco/flow/results/ihp-sg13g2/mauke_dct/eco/6_final.def", "build/checks/em/VDD.current.csv",
         "build/checks/em/VSS.current.csv"]
release = true
