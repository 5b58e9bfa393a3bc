# ----------------------------------------------------------------------------
# alkalurops_cal_eco1.toml  Sign-off configuration of ECO 1
# ----------------------------------------------------------------------------

include = "signoff/alkalurops_cal_eco1.limits.toml"
design  = "designs/alkalurops_cal_eco1.json"

[files]
synth = "build/eco1/syn/alkalurops_cal.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/alkalurops_cal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alkalurops_cal.shift.sdc"]

# ============================================================================
# Port budgets that the specification leaves to the test interface
# ============================================================================

# In functional mode scan_in reaches only the unused scan inputs of the
# chain heads, so its budget is nominal.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

# Shift runs every flop on tst_clk at 100 MHz.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ============================================================================
# Memories
# ============================================================================

# The kit gives the views; the behavioural models are the project's own.
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "converter reset, asserted asynchronously and released through the always-on synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through the ring synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_req*"]
modes  = ["func"]
reason = "configuration request, a ring level that the always-on branch synchronizes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.cfg_ack*", "u_engine.sts_req*", "u_resets.rst_*"]
modes  = ["func"]
reason = "configuration acknowledge, status request and converter reset, levels that the ring synchronizes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.sts_ack*"]
modes  = ["func"]
reason = "status acknowledge, a ring level that the engine synchronizes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_bundle*"]
modes  = ["func"]
reason = "configuration bundle, held from before the request until the acknowledge; the engine loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.sts_bundle*"]
modes  = ["func"]
reason = "status bundle, held from before the request until the acknowledge; the ring loads it on the synchronized request"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, tst_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan"

# ============================================================================
# Power
# ============================================================================

# The M9 straps are the block's supply pins, and the drop is fed over them.
[power]
workload = "test=workload"

# ============================================================================
# Frozen
# ============================================================================

# ECO 1 starts from the routed database of release 1.0. Only the cells
# listed below may differ in place or in the clock tree.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO for the clip flags, in which new flops join leaf clock nets and gates left without loads are removed"
except = [
  # Gates that drove only the replaced cones, removed as dead logic
  "_066407_",
  "_066409_",
  "_066412_",
  "_066414_",
  "_066416_",
  "_066417_",
  "_066424_",
  "_067496_",
  "_067497_",
  "_067507_",
  "_067882_",
  "_067883_",
  "_068860_",
  "_072175_",
  "_072176_",
  "_072177_",
  "_077621_",
  "_077622_",
  "_077623_",
  "_077624_",
  "_077697_",
  "_077790_",
  "_077835_",
  "_077840_",
  "_077853_",
  "_078212_",
  "_078287_",
  "_078288_",
  "_078294_",
  "_078299_",
  "_078300_",
  "_078301_",
  "_078302_",
  "_078313_",
  "_078314_",
  "_078328_",
  "_078329_",
  "_078349_",
  "_078350_",
  "_078359_",
  "_078653_",
  "_078749_",
  "_079184_",
  "_080074_",
  "_080175_",
  "_080178_",
  "_080179_",
  "_080191_",
  "_080192_",
  "_080195_",
  "_080196_",
  "_080198_",
  "_080275_",
  "_080276_",
  "_080277_",
  "_080278_",
  "_080279_",
  "_080280_",
  "_080281_",
  "_080282_",
  "_080283_",
  "_080284_",
  "_080285_",
  "_080286_",
  "_080287_",
  "_080288_",
  "_080289_",
  "_080292_",
  "_080293_",
  "_080294_",
  "_080295_",
  "_080296_",
  "_080297_",
  "_080298_",
  "_080299_",
  "_080300_",
  "_080301_",
  "_080302_",
  "_080303_",
  "_080304_",
  "_080305_",
  "_081141_",
  "_081143_",
  "_084805_",
  "_084806_",
  "_084807_",
  "_084808_",
  "_084809_",
  "_084810_",
  "_084811_",
  "_084812_",
  "_084813_",
  "_084814_",
  "_084815_",
  "_084816_",
  "_084817_",
  "_084818_",
  "_084819_",
  "_084820_",
  "_084821_",
  "_084822_",
  "_084823_",
  "_084824_",
  "_084825_",
  "_084826_",
  "_084827_",
  "_084828_",
  "_084829_",
  "_084830_",
  "_084831_",
  "_084832_",
  "_084833_",
  "_084834_",
  "_084835_",
  "_084836_",
  "_084837_",
  "_084838_",
  "_084839_",
  "_084840_",
  "_084841_",
  "_084842_",
  "_084843_",
  "_084844_",
  "_084845_",
  "_084846_",
  "_084847_",
  "_084848_",
  "_084849_",
  "_084850_",
  "_084851_",
  "_084852_",
  "_084853_",
  "_084854_",
  "_084855_",
  "_084856_",
  "_084857_",
  "_084858_",
  "_084859_",
  "_084860_",
  "_084895_",
  "_084929_",
  "_084968_",
  "_084969_",
  "_084970_",
  "_084971_",
  "_084972_",
  "_084973_",
  "_084974_",
  "_084975_",
  "_084976_",
  "_084977_",
  "_084978_",
  "_084979_",
  "_084980_",
  "_084981_",
  "_084982_",
  "_084983_",
  "_084984_",
  "_084985_",
  "_084986_",
  "_084987_",
  "_084988_",
  "_084989_",
  "_084990_",
  "_084991_",
  "_084992_",
  "_084993_",
  "_084994_",
  "_084995_",
  "_084996_",
  "_084997_",
  "_084998_",
  "_084999_",
  "_085000_",
  "_085001_",
  "_085002_",
  "_085003_",
  "_085004_",
  "_085005_",
  "_085006_",
  "_085007_",
  "_085008_",
  "_085009_",
  "_085010_",
  "_085011_",
  "_085012_",
  "_085013_",
  "_085014_",
  "_085015_",
  "_085016_",
  "_085017_",
  "_085018_",
  "_085019_",
  "_085020_",
  "_085021_",
  "_085022_",
  "_085023_",
  "_085024_",
  "_085025_",
  "_085026_",
  "_085027_",
  "_085028_",
  "_085029_",
  "_085030_",
  "_085031_",
  "_085032_",
  "_085033_",
  "_085034_",
  "_085035_",
  "_085036_",
  "_085037_",
  "_085038_",
  "_085039_",
  "_085040_",
  "_085041_",
  "_085042_",
  "_085043_",
  "_085044_",
  "_085045_",
  "_085046_",
  "_085047_",
  "_085048_",
  "_085049_",
  "_085050_",
  "_085051_",
  "_085052_",
  "_085053_",
  "_085054_",
  "_085055_",
  "_085056_",
  "_085057_",
  "_085058_",
  "_085059_",
  "_085060_",
  "_085061_",
  "_085062_",
  "_085063_",
  "_085064_",
  "_085065_",
  "_085066_",
  "_085067_",
  "_085068_",
  "_085069_",
  "_085070_",
  "_085071_",
  "_085072_",
  "_085073_",
  "_085074_",
  "_085075_",
  "_085076_",
  "_085077_",
  "_085078_",
  "_085079_",
  "_085080_",
  "_085081_",
  "_085082_",
  "_085083_",
  "_085084_",
  "_085085_",
  "_085086_",
  "_085087_",
  "_085088_",
  "_085089_",
  "_085314_",
  "_085315_",
  "_085316_",
  "_085317_",
  "_085318_",
  "_085319_",
  "_085320_",
  "_085321_",
  "_085322_",
  "_085323_",
  "_085324_",
  "_085325_",
  "_085326_",
  "_085327_",
  "_085328_",
  "_085329_",
  "_085330_",
  "_085331_",
  "_085332_",
  "_085333_",
  "_085334_",
  "_085335_",
  "_085336_",
  "_085337_",
  "_085338_",
  "_085339_",
  "_085340_",
  "_085341_",
  "_085342_",
  "_085343_",
  "_085344_",
  "_085345_",
  "_085346_",
  "_085347_",
  "_085348_",
  "_085349_",
  "_085350_",
  "_085351_",
  "_085352_",
  "_085353_",
  "_085354_",
  "_085355_",
  "_085356_",
  "_085357_",
  "_085358_",
  "_085359_",
  "_085360_",
  "_085361_",
  "_085362_",
  "_085363_",
  "_085364_",
  "_085365_",
  "_085366_",
  "_085367_",
  "_085368_",
  "_085369_",
  "_085370_",
  "_085371_",
  "_085372_",
  "_085373_",
  "_085374_",
  "_085375_",
  "_085376_",
  "_085377_",
  "_085378_",
  "_085379_",
  "_085380_",
  "_085381_",
  "_085382_",
  "_085383_",
  "_085384_",
  "_085385_",
  "_085633_",
  "_085634_",
  "_085635_",
  "_085636_",
  "_085637_",
  "_085638_",
  "_085678_",
  "_085679_",
  "_085680_",
  "_085684_",
  "_085724_",
  "_085873_",
  "_085874_",
  "_085875_",
  "_085876_",
  "_085877_",
  "_085878_",
  "_085879_",
  "_085880_",
  "_085881_",
  "_085882_",
  "_085883_",
  "_085884_",
  "_085885_",
  "_085886_",
  "_085887_",
  "_085888_",
  "_085889_",
  "_085890_",
  "_085891_",
  "_085892_",
  "_085893_",
  "_085894_",
  "_085895_",
  "_085896_",
  "_085897_",
  "_085898_",
  "_085899_",
  "_085900_",
  "_085901_",
  "_085902_",
  "_085903_",
  "_085904_",
  "_085905_",
  "_085906_",
  "_085907_",
  "_085908_",
  "_085909_",
  "_085910_",
  "_085911_",
  "_085912_",
  "_085913_",
  "_085914_",
  "_085915_",
  "_085916_",
  "_085917_",
  "_085918_",
  "_085919_",
  "_085920_",
  "_085921_",
  "_085922_",
  "_085923_",
  "_085924_",
  "_085925_",
  "_085926_",
  "_085927_",
  "_085928_",
  "_085929_",
  "_085930_",
  "_085931_",
  "_085932_",
  "_085933_",
  "_085934_",
  "_085935_",
  "_085936_",
  "_085937_",
  "_085938_",
  "_085939_",
  "_085940_",
  "_085941_",
  "_085942_",
  "_085943_",
  "_085944_",
  "_085945_",
  "_085946_",
  "_085947_",
  "_085948_",
  "_085949_",
  "_085950_",
  "_085951_",
  "_085952_",
  "_085953_",
  "_085954_",
  "_085955_",
  "_085956_",
  "_085957_",
  "_085958_",
  "_085959_",
  "_085960_",
  "_085961_",
  "_085962_",
  "_085963_",
  "_085964_",
  "_085965_",
  "_085966_",
  "_085967_",
  "_085968_",
  "_085969_",
  "_085970_",
  "_085971_",
  "_085972_",
  "_085973_",
  "_085974_",
  "_085975_",
  "_085976_",
  "_085977_",
  "_085978_",
  "_085979_",
  "_085980_",
  "_085981_",
  "_085982_",
  "_085983_",
  "_085984_",
  "_085985_",
  "_085986_",
  "_085987_",
  "_085988_",
  "_085989_",
  "_085990_",
  "_085991_",
  "_085992_",
  "_085993_",
  "_085994_",
  "_085995_",
  "_085996_",
  "_085997_",
  "_085998_",
  "_085999_",
  "_086000_",
  "_086001_",
  "_086002_",
  "_086003_",
  "_086004_",
  "_086005_",
  "_086006_",
  "_086008_",
  "_086009_",
  "_086010_",
  "_086011_",
  "_086012_",
  "_086013_",
  "_086167_",
  "_086182_",
  "_086183_",
  "_086184_",
  "_086185_",
  "_086186_",
  "_086187_",
  "_086395_",
  "_086473_",
  "_086474_",
  "_086475_",
  "_086476_",
  "_086477_",
  "_086478_",
  "_086479_",
  "_086480_",
  "_086481_",
  "_086482_",
  "_086483_",
  "_086484_",
  "_086485_",
  "_086486_",
  "_086487_",
  "_086488_",
  "_086489_",
  "_086490_",
  "_086491_",
  "_086492_",
  "_086493_",
  "_086494_",
  "_086495_",
  "_086496_",
  "_086497_",
  "_086498_",
  "_086499_",
  "_086500_",
  "_086501_",
  "_086502_",
  "_086503_",
  "_086504_",
  "_086505_",
  "_086506_",
  "_086507_",
  "_086508_",
  "_086509_",
  "_086510_",
  "_086511_",
  "_086512_",
  "_086513_",
  "_086514_",
  "_086515_",
  "_086516_",
  "_086517_",
  "_086518_",
  "_086519_",
  "_086520_",
  "_086521_",
  "_086522_",
  "_086523_",
  "_086524_",
  "_086525_",
  "_086526_",
  "_086527_",
  "_086528_",
  "_086529_",
  "_086530_",
  "_086531_",
  "_086532_",
  "_086533_",
  "_086534_",
  "_086535_",
  "_086536_",
  "_086537_",
  "_086538_",
  "_086539_",
  "_086540_",
  "_086541_",
  "_086542_",
  "_086543_",
  "_086544_",
  "_086545_",
  "_086546_",
  "_086547_",
  "_086548_",
  "_086549_",
  "_086550_",
  "_086551_",
  "_086552_",
  "_086553_",
  "_086554_",
  "_086555_",
  "_086556_",
  "_086735_",
  "_086736_",
  "_086737_",
  "_086738_",
  "_086845_",
  "_087326_",
  "_087327_",
  "_088840_",
  "_088841_",
  "_088842_",
  "_088843_",
  "_088844_",
  "_088847_",
  "_088848_",
  "_088849_",
  "_088853_",
  "_088864_",
  "_088865_",
  "_089073_",
  "_089542_",
  "_089581_",
  "_089582_",
  "_089583_",
  "_089584_",
  "_089585_",
  "_089586_",
  "_089587_",
  "_089588_",
  "_089589_",
  "_089590_",
  "_089591_",
  "_089592_",
  "_089593_",
  "_089594_",
  "_089595_",
  "_089596_",
  "_089597_",
  "_089598_",
  "_089599_",
  "_089600_",
  "_089601_",
  "_089602_",
  "_089603_",
  "_089604_",
  "_089605_",
  "_089606_",
  "_089607_",
  "_089608_",
  "_089609_",
  "_089610_",
  "_089611_",
  "_089612_",
  "_089613_",
  "_089614_",
  "_089615_",
  "_089616_",
  "_089617_",
  "_089618_",
  "_092736_",
  "_092816_",
  "_092824_",
  "_092837_",
  "_092935_",
  "_092936_",
  "_092952_",
  "_092953_",
  "_092954_",
  "_092965_",
  "_092992_",
  "_093057_",
  "_093075_",
  "_093076_",
  "_093077_",
  "_093078_",
  "_093079_",
  "_093080_",
  "_093082_",
  "_093085_",
  "_093086_",
  "_093087_",
  "_093088_",
  "_093090_",
  "_093091_",
  "_093149_",
  "_093150_",
  "_093357_",
  "_093467_",
  "_093526_",
  "_093527_",
  "_093528_",
  "_093529_",
  "_095144_",
  "_095147_",
  "_095154_",
  "_095155_",
  "_095156_",
  "_095157_",
  "_095270_",
  "_095276_",
  "_095277_",
  "_097749_",
  "_097805_",
  "_097892_",
  "_097893_",
  "_097896_",
  "_097897_",
  "_097898_",
  "_097899_",
  "_097900_",
  "_097924_",
  "_097925_",
  "_097926_",
  "_097927_",
  "_097928_",
  "_097931_",
  "_098084_",
  "_098107_",
  "_098108_",
  "_098109_",
  "_098180_",
  "_099590_",
  "_099591_",
  "_099592_",
  "_099647_",
  "_099649_",
  "_100696_",
  "_100697_",
  "_100698_",
  "_100699_",
  "_100700_",
  "_100702_",
  "_100703_",
  "_100704_",
  "_100705_",
  "_100742_",
  "_100743_",
  "_100744_",
  "_100745_",
  "_100746_",
  "_100748_",
  "_100749_",
  "_101434_",
  "_101435_",
  "_101436_",
  "_101440_",
  "_101443_",
  "_101444_",
  "_101445_",
  "_101446_",
  "_101450_",
  "_101451_",
  "_101453_",
  "_101454_",
  "_101455_",
  "_101456_",
  "_101458_",
  "_102088_",
  "_102168_",
  "_102169_",
  "_102170_",
  "_102171_",
  "_102455_",
  "_102456_",
  "_102457_",
  "_102458_",
  "rebuffer1722",
  "rebuffer1723",
  "rebuffer1724",
  "rebuffer1725",
  "rebuffer1726",
  "rebuffer1727",
  "rebuffer1728",
  "rebuffer1729",
  "rebuffer1730",
  "rebuffer1731",
  "rebuffer1732",
  "rebuffer1755",
  "rebuffer1756",
  "rebuffer1758",
  "rebuffer1759",
  "rebuffer1761",
  "rebuffer2738",
  "rebuffer2739",
  "rebuffer2740",
  "rebuffer2741",
  "rebuffer2742",
  "rebuffer2743",
  "remap2289",
  "remap2342",
  "remap2343",
  "remap2361",
  "remap2362",
  "remap2363",
  "remap2437",
  "remap2438",
  "remap2444",
  "remap2454",
  "remap2455",
  "remap2481",
  "remap3246",
  "remap3266",
  # Flops of the clip flags, each on a leaf clock net of the 1.0 tree
  "u_engine.clip_clr_q$_SDFF_PP0_",
  "u_engine.clip_q[0]$_SDFF_PP0_",
  "u_engine.clip_q[1]$_SDFF_PP0_",
  "u_engine.clip_q[2]$_SDFF_PP0_",
  "u_engine.clip_q[3]$_SDFF_PP0_",
  "u_engine.clip_q[4]$_SDFF_PP0_",
  "u_engine.clip_q[5]$_SDFF_PP0_",
  "u_engine.clip_q[6]$_SDFF_PP0_",
  "u_engine.clip_q[7]$_SDFF_PP0_",
  "u_engine.sts_bundle[553]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[554]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[555]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[556]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[557]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[558]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[559]$_SDFFE_PP0P_",
  "u_engine.sts_bundle[560]$_SDFFE_PP0P_",
  "u_fir.fir_clip[0]$_DFF_P_",
  "u_fir.fir_clip[1]$_DFF_P_",
  "u_fir.fir_clip[2]$_DFF_P_",
  "u_fir.fir_clip[3]$_DFF_P_",
  "u_ring.cfg_bundle[337]$_DFFE_PP_",
  "u_ring.regs[337]$_SDFFE_PP0P_",
  "u_ring.sts_copy[553]$_SDFFE_PP0P_",
  "u_ring.sts_copy[554]$_SDFFE_PP0P_",
  "u_ring.sts_copy[555]$_SDFFE_PP0P_",
  "u_ring.sts_copy[556]$_SDFFE_PP0P_",
  "u_ring.sts_copy[557]$_SDFFE_PP0P_",
  "u_ring.sts_copy[558]$_SDFFE_PP0P_",
  "u_ring.sts_copy[559]$_SDFFE_PP0P_",
  "u_ring.sts_copy[560]$_SDFFE_PP0P_",
  "u_ring.sts_discard$_SDFFE_PP1P_",
  "u_sub.clip[0]$_DFF_P_",
  "u_sub.clip[1]$_DFF_P_",
  "u_sub.clip[2]$_DFF_P_",
  "u_sub.clip[3]$_DFF_P_",
  "u_sub.clip[4]$_DFF_P_",
  "u_sub.clip[5]$_DFF_P_",
  "u_sub.clip[6]$_DFF_P_",
  "u_sub.clip[7]$_DFF_P_",
  "u_sub.clip_clear$_SDFF_PP0_",
  "u_sub.clip_clr_copy$_SDFF_PP0_",
  "u_sub.clip_clr_last$_SDFF_PP0_",
  "u_sub.lane_clip[0]$_DFF_P_",
  "u_sub.lane_clip[1]$_DFF_P_",
  "u_sub.lane_clip[2]$_DFF_P_",
  "u_sub.lane_clip[3]$_DFF_P_",
]

# ============================================================================
# Goals
# ============================================================================

# The bounds are twice the estimate from the two synthesized netlists
# (build/eco1/pnr/reports/cones.rpt): 47 new flops, 914 copied gates and
# 69 inverters make 1030 cells added, and 775 gates of 1.0 are left dead.
[[goal]]
figure = "cells_added"
max    = 2060

[[goal]]
figure = "cells_removed"
max    = 1550

[[goal]]
figure = "nets_rerouted"
