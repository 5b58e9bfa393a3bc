# ----------------------------------------------------------------------------
# alkalurops_cal_f1250_eco2.toml  Sign-off configuration of ECO 2 on the F1250 grade
# ----------------------------------------------------------------------------

include = "signoff/alkalurops_cal_f1250.limits.toml"
design  = "designs/alkalurops_cal_f1250_eco2.json"

[files]
synth = "build/f1250_eco2/syn/alkalurops_cal.v"
def   = "build/f1250_eco2/pnr/final.def"
gds   = "build/f1250_eco2/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/f1250/alkalurops_cal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f1250/alkalurops_cal.shift.sdc"]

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
reason = "status bundle, without reset, loaded only on the clk_q edge that raises the request after the acknowledge has fallen, and held until the next such edge; a converter reset drops the request alone and lasts past the ring's synchronized view of it, which clears the ring's copy; the ring loads the bundle on the synchronized request"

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

# ECO 2 starts from the routed database of the F1250 grade (release 1.2). Only the cells listed
# below may differ in place or in the clock tree.
[frozen]
start  = "build/f1250/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO for the solve's plan, loop gain, stop and tau saturation and the status bundle's reset, in which new flops join leaf clock nets and gates left without loads are removed"
# The list is generated: scripts/eco_changes.py writes it into the ECO's
# reports/frozen_except.toml, and scripts/frozen_except.py copies it here.
except = [
  # Gates that drove only the replaced cones, removed as dead logic
  "_066479_",
  "_066481_",
  "_066483_",
  "_066491_",
  "_066493_",
  "_066497_",
  "_066499_",
  "_066542_",
  "_069712_",
  "_069713_",
  "_069715_",
  "_069716_",
  "_069717_",
  "_069718_",
  "_069719_",
  "_069720_",
  "_069725_",
  "_069726_",
  "_069728_",
  "_069730_",
  "_069732_",
  "_069733_",
  "_069738_",
  "_069739_",
  "_069744_",
  "_069745_",
  "_069750_",
  "_069751_",
  "_069755_",
  "_069757_",
  "_069758_",
  "_069763_",
  "_069764_",
  "_069765_",
  "_069769_",
  "_069770_",
  "_069771_",
  "_069772_",
  "_069777_",
  "_069778_",
  "_069784_",
  "_069785_",
  "_069790_",
  "_069791_",
  "_069793_",
  "_069794_",
  "_069796_",
  "_069797_",
  "_069798_",
  "_069803_",
  "_069804_",
  "_069806_",
  "_069807_",
  "_069808_",
  "_069809_",
  "_069810_",
  "_069811_",
  "_070230_",
  "_079293_",
  "_079570_",
  "_080848_",
  "_080849_",
  "_080850_",
  "_080863_",
  "_080866_",
  "_080867_",
  "_080868_",
  "_080869_",
  "_080870_",
  "_080871_",
  "_080872_",
  "_080873_",
  "_080874_",
  "_080875_",
  "_080876_",
  "_080877_",
  "_080878_",
  "_080879_",
  "_080880_",
  "_080893_",
  "_080896_",
  "_080899_",
  "_080902_",
  "_080905_",
  "_080908_",
  "_080911_",
  "_080914_",
  "_080917_",
  "_080920_",
  "_080923_",
  "_080926_",
  "_080929_",
  "_080932_",
  "_080935_",
  "_081312_",
  "_081315_",
  "_081318_",
  "_081321_",
  "_081324_",
  "_081327_",
  "_081330_",
  "_081333_",
  "_081336_",
  "_081339_",
  "_081342_",
  "_081345_",
  "_081384_",
  "_082533_",
  "_082534_",
  "_082535_",
  "_082536_",
  "_082537_",
  "_082538_",
  "_082539_",
  "_082540_",
  "_082541_",
  "_082542_",
  "_082543_",
  "_082544_",
  "_082545_",
  "_082546_",
  "_082547_",
  "_082548_",
  "_082549_",
  "_087749_",
  "_087750_",
  "_087751_",
  "_087755_",
  "_087758_",
  "_087760_",
  "_087761_",
  "_087763_",
  "_087764_",
  "_087766_",
  "_087767_",
  "_087769_",
  "_087771_",
  "_087772_",
  "_087773_",
  "_087774_",
  "_087775_",
  "_087776_",
  "_087777_",
  "_087779_",
  "_087780_",
  "_087782_",
  "_087784_",
  "_087785_",
  "_087788_",
  "_087789_",
  "_087790_",
  "_087792_",
  "_087793_",
  "_087794_",
  "_087795_",
  "_087797_",
  "_087799_",
  "_087801_",
  "_087802_",
  "_087803_",
  "_087804_",
  "_087806_",
  "_087808_",
  "_087809_",
  "_087810_",
  "_087812_",
  "_087813_",
  "_087815_",
  "_087817_",
  "_087819_",
  "_087820_",
  "_087821_",
  "_087822_",
  "_087823_",
  "_087824_",
  "_087826_",
  "_087827_",
  "_087829_",
  "_087831_",
  "_087832_",
  "_087833_",
  "_087834_",
  "_087836_",
  "_087838_",
  "_087840_",
  "_087841_",
  "_087842_",
  "_087843_",
  "_087844_",
  "_087845_",
  "_087846_",
  "_087848_",
  "_087850_",
  "_087852_",
  "_087853_",
  "_087857_",
  "_087859_",
  "_087860_",
  "_087861_",
  "_087862_",
  "_087863_",
  "_087865_",
  "_087866_",
  "_087868_",
  "_087870_",
  "_087871_",
  "_087873_",
  "_087874_",
  "_087875_",
  "_087876_",
  "_087877_",
  "_087878_",
  "_087879_",
  "_087882_",
  "_087883_",
  "_087884_",
  "_087886_",
  "_087887_",
  "_087889_",
  "_087890_",
  "_087892_",
  "_087893_",
  "_087897_",
  "_087898_",
  "_087899_",
  "_087901_",
  "_087902_",
  "_087903_",
  "_087904_",
  "_087906_",
  "_087908_",
  "_087912_",
  "_087913_",
  "_087914_",
  "_087919_",
  "_087920_",
  "_087923_",
  "_087925_",
  "_087926_",
  "_087928_",
  "_087930_",
  "_087931_",
  "_087933_",
  "_087935_",
  "_087936_",
  "_087937_",
  "_087941_",
  "_087942_",
  "_087944_",
  "_087946_",
  "_087948_",
  "_087950_",
  "_087951_",
  "_087952_",
  "_087956_",
  "_087957_",
  "_087958_",
  "_087961_",
  "_087962_",
  "_087964_",
  "_087965_",
  "_087966_",
  "_087968_",
  "_087970_",
  "_087972_",
  "_087973_",
  "_087974_",
  "_087976_",
  "_087977_",
  "_087978_",
  "_087980_",
  "_087982_",
  "_087983_",
  "_087986_",
  "_087988_",
  "_087989_",
  "_087992_",
  "_087993_",
  "_087995_",
  "_087996_",
  "_087997_",
  "_087998_",
  "_088000_",
  "_088001_",
  "_088002_",
  "_088004_",
  "_088005_",
  "_088006_",
  "_088007_",
  "_088010_",
  "_088011_",
  "_088013_",
  "_088015_",
  "_088016_",
  "_088017_",
  "_088020_",
  "_088021_",
  "_088022_",
  "_088023_",
  "_088026_",
  "_088027_",
  "_088028_",
  "_088030_",
  "_088031_",
  "_088032_",
  "_088035_",
  "_088036_",
  "_088037_",
  "_088038_",
  "_088039_",
  "_088040_",
  "_088041_",
  "_088042_",
  "_088044_",
  "_088047_",
  "_088048_",
  "_088049_",
  "_088050_",
  "_088051_",
  "_088053_",
  "_088054_",
  "_088055_",
  "_088057_",
  "_088060_",
  "_088061_",
  "_088062_",
  "_088064_",
  "_088066_",
  "_088067_",
  "_088068_",
  "_088069_",
  "_088070_",
  "_088071_",
  "_088072_",
  "_088073_",
  "_088075_",
  "_088076_",
  "_088078_",
  "_088080_",
  "_088081_",
  "_088082_",
  "_088084_",
  "_088086_",
  "_088087_",
  "_088088_",
  "_088089_",
  "_088091_",
  "_088093_",
  "_088094_",
  "_088095_",
  "_088097_",
  "_088098_",
  "_088100_",
  "_088102_",
  "_088104_",
  "_088105_",
  "_088106_",
  "_088107_",
  "_088109_",
  "_088111_",
  "_088113_",
  "_088114_",
  "_088115_",
  "_088118_",
  "_088120_",
  "_088122_",
  "_088124_",
  "_088126_",
  "_088127_",
  "_088129_",
  "_088130_",
  "_088131_",
  "_088134_",
  "_088135_",
  "_088136_",
  "_088138_",
  "_088139_",
  "_088141_",
  "_088144_",
  "_088145_",
  "_088146_",
  "_088147_",
  "_088149_",
  "_088150_",
  "_088152_",
  "_088155_",
  "_088156_",
  "_088157_",
  "_088159_",
  "_088160_",
  "_088162_",
  "_088164_",
  "_088165_",
  "_088166_",
  "_088168_",
  "_088170_",
  "_088171_",
  "_088173_",
  "_088176_",
  "_088177_",
  "_088178_",
  "_088179_",
  "_088180_",
  "_088182_",
  "_088183_",
  "_088184_",
  "_088186_",
  "_088187_",
  "_088189_",
  "_088190_",
  "_088202_",
  "_088203_",
  "_088204_",
  "_088206_",
  "_088209_",
  "_088211_",
  "_088213_",
  "_088214_",
  "_088215_",
  "_088217_",
  "_088218_",
  "_088220_",
  "_088222_",
  "_088223_",
  "_088224_",
  "_088225_",
  "_088227_",
  "_088229_",
  "_088230_",
  "_088231_",
  "_088232_",
  "_088233_",
  "_088237_",
  "_088238_",
  "_088239_",
  "_088241_",
  "_088242_",
  "_088244_",
  "_088246_",
  "_088247_",
  "_088248_",
  "_088250_",
  "_088253_",
  "_088254_",
  "_088255_",
  "_088257_",
  "_088259_",
  "_088260_",
  "_088262_",
  "_088264_",
  "_088266_",
  "_088268_",
  "_088269_",
  "_088270_",
  "_088271_",
  "_088273_",
  "_088275_",
  "_088277_",
  "_088278_",
  "_088279_",
  "_088280_",
  "_088282_",
  "_088283_",
  "_088284_",
  "_088286_",
  "_088287_",
  "_088289_",
  "_088290_",
  "_088291_",
  "_088292_",
  "_088293_",
  "_088294_",
  "_088295_",
  "_088298_",
  "_088300_",
  "_088301_",
  "_088302_",
  "_088304_",
  "_088305_",
  "_088307_",
  "_088308_",
  "_088309_",
  "_088310_",
  "_088311_",
  "_088312_",
  "_088315_",
  "_088316_",
  "_088317_",
  "_088320_",
  "_088322_",
  "_088323_",
  "_088324_",
  "_088327_",
  "_088331_",
  "_088332_",
  "_088333_",
  "_088335_",
  "_088336_",
  "_088337_",
  "_088338_",
  "_088340_",
  "_088341_",
  "_088342_",
  "_088345_",
  "_088347_",
  "_088350_",
  "_088351_",
  "_088352_",
  "_088354_",
  "_088355_",
  "_088357_",
  "_088358_",
  "_088359_",
  "_088363_",
  "_088364_",
  "_088368_",
  "_088369_",
  "_088370_",
  "_088372_",
  "_088373_",
  "_088375_",
  "_088376_",
  "_088377_",
  "_088379_",
  "_088380_",
  "_088382_",
  "_088383_",
  "_088385_",
  "_088386_",
  "_088387_",
  "_088389_",
  "_088391_",
  "_088392_",
  "_088395_",
  "_088396_",
  "_088398_",
  "_088400_",
  "_088401_",
  "_088403_",
  "_088405_",
  "_088407_",
  "_088410_",
  "_088412_",
  "_088414_",
  "_088416_",
  "_088418_",
  "_088419_",
  "_088420_",
  "_088421_",
  "_089023_",
  "_089026_",
  "_089027_",
  "_089028_",
  "_089029_",
  "_089030_",
  "_089031_",
  "_089032_",
  "_089033_",
  "_089034_",
  "_089035_",
  "_089036_",
  "_089037_",
  "_089038_",
  "_089039_",
  "_089040_",
  "_089041_",
  "_089042_",
  "_089043_",
  "_089044_",
  "_089045_",
  "_089046_",
  "_089047_",
  "_089048_",
  "_089049_",
  "_089050_",
  "_089051_",
  "_089052_",
  "_089053_",
  "_089054_",
  "_089055_",
  "_089056_",
  "_089057_",
  "_089058_",
  "_089059_",
  "_089060_",
  "_089061_",
  "_089062_",
  "_089063_",
  "_089064_",
  "_089065_",
  "_089066_",
  "_089067_",
  "_089068_",
  "_089069_",
  "_089070_",
  "_089071_",
  "_089072_",
  "_089073_",
  "_089074_",
  "_089075_",
  "_089076_",
  "_089077_",
  "_089078_",
  "_089079_",
  "_089080_",
  "_089081_",
  "_089082_",
  "_089083_",
  "_089084_",
  "_089085_",
  "_089086_",
  "_089087_",
  "_089088_",
  "_089089_",
  "_089090_",
  "_089091_",
  "_089092_",
  "_089093_",
  "_089094_",
  "_089095_",
  "_089096_",
  "_089097_",
  "_089098_",
  "_089099_",
  "_089100_",
  "_089101_",
  "_089102_",
  "_089103_",
  "_089104_",
  "_089105_",
  "_089106_",
  "_089107_",
  "_089108_",
  "_089109_",
  "_089110_",
  "_089111_",
  "_089112_",
  "_089113_",
  "_089114_",
  "_089115_",
  "_089116_",
  "_089117_",
  "_089118_",
  "_089119_",
  "_089120_",
  "_089121_",
  "_089122_",
  "_089123_",
  "_089124_",
  "_089125_",
  "_089126_",
  "_089127_",
  "_089128_",
  "_089129_",
  "_089130_",
  "_089131_",
  "_089132_",
  "_089133_",
  "_089134_",
  "_089135_",
  "_089136_",
  "_089137_",
  "_089138_",
  "_089139_",
  "_089140_",
  "_089141_",
  "_089142_",
  "_089143_",
  "_089144_",
  "_089145_",
  "_089146_",
  "_089147_",
  "_089148_",
  "_089149_",
  "_089150_",
  "_089151_",
  "_089152_",
  "_089153_",
  "_089154_",
  "_089155_",
  "_089156_",
  "_089157_",
  "_089158_",
  "_089159_",
  "_089160_",
  "_089161_",
  "_089162_",
  "_089163_",
  "_089164_",
  "_089165_",
  "_089166_",
  "_089167_",
  "_089168_",
  "_089169_",
  "_089170_",
  "_089171_",
  "_089172_",
  "_089173_",
  "_089174_",
  "_089175_",
  "_089176_",
  "_089177_",
  "_089178_",
  "_089179_",
  "_089180_",
  "_089181_",
  "_089182_",
  "_089183_",
  "_089184_",
  "_089185_",
  "_089186_",
  "_089187_",
  "_089188_",
  "_089189_",
  "_089190_",
  "_089191_",
  "_089192_",
  "_089193_",
  "_089194_",
  "_089195_",
  "_089196_",
  "_089197_",
  "_089198_",
  "_089199_",
  "_089200_",
  "_089201_",
  "_089202_",
  "_089203_",
  "_089204_",
  "_089205_",
  "_089206_",
  "_089207_",
  "_089208_",
  "_089209_",
  "_089210_",
  "_089211_",
  "_089212_",
  "_089213_",
  "_089214_",
  "_089215_",
  "_089216_",
  "_089217_",
  "_089218_",
  "_089219_",
  "_089220_",
  "_089221_",
  "_089222_",
  "_089223_",
  "_089224_",
  "_089225_",
  "_089226_",
  "_089227_",
  "_089228_",
  "_089229_",
  "_089230_",
  "_089231_",
  "_089232_",
  "_089233_",
  "_089234_",
  "_089235_",
  "_089236_",
  "_089237_",
  "_089238_",
  "_089239_",
  "_089240_",
  "_089241_",
  "_089242_",
  "_089243_",
  "_089244_",
  "_089245_",
  "_089246_",
  "_089247_",
  "_089248_",
  "_089249_",
  "_089250_",
  "_089251_",
  "_089252_",
  "_089253_",
  "_089254_",
  "_089255_",
  "_089256_",
  "_089257_",
  "_089258_",
  "_089259_",
  "_089260_",
  "_089261_",
  "_089262_",
  "_089263_",
  "_089264_",
  "_089265_",
  "_089266_",
  "_089267_",
  "_089268_",
  "_089269_",
  "_089270_",
  "_089271_",
  "_089272_",
  "_089273_",
  "_089274_",
  "_089275_",
  "_089276_",
  "_089277_",
  "_089278_",
  "_089279_",
  "_089280_",
  "_089281_",
  "_089282_",
  "_089283_",
  "_089284_",
  "_089285_",
  "_089286_",
  "_089287_",
  "_089288_",
  "_089289_",
  "_089290_",
  "_089291_",
  "_089292_",
  "_089293_",
  "_089294_",
  "_089295_",
  "_089296_",
  "_089297_",
  "_089298_",
  "_089299_",
  "_089300_",
  "_089301_",
  "_089302_",
  "_089303_",
  "_089304_",
  "_089305_",
  "_089306_",
  "_089307_",
  "_089308_",
  "_089309_",
  "_089310_",
  "_089311_",
  "_089312_",
  "_089313_",
  "_089314_",
  "_089315_",
  "_089316_",
  "_089317_",
  "_089318_",
  "_089319_",
  "_089320_",
  "_089321_",
  "_089322_",
  "_089323_",
  "_089324_",
  "_089325_",
  "_089326_",
  "_089327_",
  "_089328_",
  "_089329_",
  "_089330_",
  "_089331_",
  "_089332_",
  "_089333_",
  "_089334_",
  "_089335_",
  "_089336_",
  "_089337_",
  "_089338_",
  "_089339_",
  "_089340_",
  "_089341_",
  "_089342_",
  "_089343_",
  "_089344_",
  "_089345_",
  "_089346_",
  "_089347_",
  "_089348_",
  "_089349_",
  "_089350_",
  "_089351_",
  "_089352_",
  "_089353_",
  "_089354_",
  "_089355_",
  "_089356_",
  "_089357_",
  "_089358_",
  "_089359_",
  "_089360_",
  "_089361_",
  "_089362_",
  "_089363_",
  "_089364_",
  "_089365_",
  "_089366_",
  "_089367_",
  "_089368_",
  "_089369_",
  "_089370_",
  "_089371_",
  "_089372_",
  "_089373_",
  "_089374_",
  "_089375_",
  "_089376_",
  "_089377_",
  "_089378_",
  "_089379_",
  "_089380_",
  "_089381_",
  "_089382_",
  "_089383_",
  "_089384_",
  "_089385_",
  "_089386_",
  "_089387_",
  "_089388_",
  "_089389_",
  "_089390_",
  "_089391_",
  "_089392_",
  "_089393_",
  "_089394_",
  "_089395_",
  "_089396_",
  "_089397_",
  "_089398_",
  "_089399_",
  "_089400_",
  "_089401_",
  "_089402_",
  "_089403_",
  "_089404_",
  "_089405_",
  "_089406_",
  "_089407_",
  "_089408_",
  "_089409_",
  "_089410_",
  "_089411_",
  "_089412_",
  "_089413_",
  "_089414_",
  "_089415_",
  "_089416_",
  "_089417_",
  "_089418_",
  "_089419_",
  "_089420_",
  "_089421_",
  "_089422_",
  "_089423_",
  "_089424_",
  "_089425_",
  "_089426_",
  "_089427_",
  "_089428_",
  "_089429_",
  "_089430_",
  "_089431_",
  "_089432_",
  "_089433_",
  "_089434_",
  "_089435_",
  "_089436_",
  "_089437_",
  "_089438_",
  "_089439_",
  "_089440_",
  "_089441_",
  "_089442_",
  "_089443_",
  "_089444_",
  "_089445_",
  "_089446_",
  "_089447_",
  "_089448_",
  "_089449_",
  "_089450_",
  "_089451_",
  "_089452_",
  "_089453_",
  "_089454_",
  "_089455_",
  "_089456_",
  "_089457_",
  "_089458_",
  "_089459_",
  "_089460_",
  "_089461_",
  "_089462_",
  "_089463_",
  "_089464_",
  "_089465_",
  "_089466_",
  "_089467_",
  "_089468_",
  "_089469_",
  "_089470_",
  "_089471_",
  "_089472_",
  "_089473_",
  "_089474_",
  "_089475_",
  "_089476_",
  "_089477_",
  "_089478_",
  "_089479_",
  "_089480_",
  "_089481_",
  "_089482_",
  "_089483_",
  "_089484_",
  "_089485_",
  "_089486_",
  "_089487_",
  "_089488_",
  "_089489_",
  "_089490_",
  "_089491_",
  "_089492_",
  "_089493_",
  "_089494_",
  "_089495_",
  "_089496_",
  "_089497_",
  "_089498_",
  "_089499_",
  "_089500_",
  "_089501_",
  "_089502_",
  "_089503_",
  "_089504_",
  "_089505_",
  "_089506_",
  "_089507_",
  "_089508_",
  "_089509_",
  "_089510_",
  "_089511_",
  "_089512_",
  "_089513_",
  "_089514_",
  "_089515_",
  "_089516_",
  "_089517_",
  "_089518_",
  "_089519_",
  "_089520_",
  "_089521_",
  "_089522_",
  "_089523_",
  "_089524_",
  "_089525_",
  "_089526_",
  "_089527_",
  "_089528_",
  "_089529_",
  "_089530_",
  "_089531_",
  "_089532_",
  "_089533_",
  "_089534_",
  "_089535_",
  "_089536_",
  "_089537_",
  "_089538_",
  "_089539_",
  "_089540_",
  "_089541_",
  "_089542_",
  "_089543_",
  "_089544_",
  "_089545_",
  "_089546_",
  "_089547_",
  "_089548_",
  "_089549_",
  "_089550_",
  "_089551_",
  "_089552_",
  "_089553_",
  "_089554_",
  "_089555_",
  "_089556_",
  "_089557_",
  "_089558_",
  "_089559_",
  "_089560_",
  "_089561_",
  "_089562_",
  "_089563_",
  "_089564_",
  "_089565_",
  "_089566_",
  "_089567_",
  "_089568_",
  "_089569_",
  "_089570_",
  "_089571_",
  "_089572_",
  "_089573_",
  "_089574_",
  "_089575_",
  "_089578_",
  "_089579_",
  "_089580_",
  "_089581_",
  "_089582_",
  "_089583_",
  "_089584_",
  "_089585_",
  "_089586_",
  "_089587_",
  "_089588_",
  "_089590_",
  "_090253_",
  "_090342_",
  "_090349_",
  "_090352_",
  "_090356_",
  "_090357_",
  "_090358_",
  "_090359_",
  "_090360_",
  "_090361_",
  "_090362_",
  "_090363_",
  "_090364_",
  "_090365_",
  "_090456_",
  "_090457_",
  "_090468_",
  "_090475_",
  "_090476_",
  "_090483_",
  "_090487_",
  "_090491_",
  "_090492_",
  "_090493_",
  "_090494_",
  "_090502_",
  "_090503_",
  "_090504_",
  "_090505_",
  "_090506_",
  "_090507_",
  "_090508_",
  "_090509_",
  "_090510_",
  "_090517_",
  "_090518_",
  "_090519_",
  "_090520_",
  "_090521_",
  "_090522_",
  "_090523_",
  "_090531_",
  "_090532_",
  "_090533_",
  "_090534_",
  "_090535_",
  "_090536_",
  "_090543_",
  "_090544_",
  "_090545_",
  "_090546_",
  "_090547_",
  "_090555_",
  "_090556_",
  "_090557_",
  "_090558_",
  "_090559_",
  "_090567_",
  "_090568_",
  "_090569_",
  "_090570_",
  "_090571_",
  "_090579_",
  "_090580_",
  "_090581_",
  "_090582_",
  "_090583_",
  "_090584_",
  "_090589_",
  "_090593_",
  "_090594_",
  "_090595_",
  "_090596_",
  "_090597_",
  "_090598_",
  "_090603_",
  "_090604_",
  "_090605_",
  "_090608_",
  "_090609_",
  "_090610_",
  "_090611_",
  "_090616_",
  "_090617_",
  "_090618_",
  "_090622_",
  "_090623_",
  "_090624_",
  "_090629_",
  "_090630_",
  "_090634_",
  "_090635_",
  "_090636_",
  "_090641_",
  "_090642_",
  "_090646_",
  "_090651_",
  "_090655_",
  "_090660_",
  "_090664_",
  "_090669_",
  "_090673_",
  "_090678_",
  "_090681_",
  "_090682_",
  "_090683_",
  "_090684_",
  "_090685_",
  "_090686_",
  "_090687_",
  "_090688_",
  "_090689_",
  "_090690_",
  "_090691_",
  "_090692_",
  "_090693_",
  "_090694_",
  "_090695_",
  "_090696_",
  "_090697_",
  "_090698_",
  "_090699_",
  "_090700_",
  "_090701_",
  "_090702_",
  "_090703_",
  "_090704_",
  "_090705_",
  "_090706_",
  "_090707_",
  "_090708_",
  "_090709_",
  "_090710_",
  "_090711_",
  "_090712_",
  "_090713_",
  "_090714_",
  "_090715_",
  "_090716_",
  "_090717_",
  "_090718_",
  "_090719_",
  "_090720_",
  "_090721_",
  "_090722_",
  "_090723_",
  "_090724_",
  "_090725_",
  "_090726_",
  "_090727_",
  "_090728_",
  "_090729_",
  "_090730_",
  "_090731_",
  "_090732_",
  "_090733_",
  "_090734_",
  "_090735_",
  "_090736_",
  "_090737_",
  "_090738_",
  "_090739_",
  "_090740_",
  "_090741_",
  "_090742_",
  "_090745_",
  "_090746_",
  "_090747_",
  "_090748_",
  "_090749_",
  "_090750_",
  "_090751_",
  "_090752_",
  "_090757_",
  "_090758_",
  "_090759_",
  "_090760_",
  "_090761_",
  "_090762_",
  "_090763_",
  "_090764_",
  "_090765_",
  "_090766_",
  "_090767_",
  "_090768_",
  "_090769_",
  "_090770_",
  "_090771_",
  "_090772_",
  "_090773_",
  "_090774_",
  "_090775_",
  "_090776_",
  "_090777_",
  "_090778_",
  "_090779_",
  "_090780_",
  "_090781_",
  "_090782_",
  "_090783_",
  "_090784_",
  "_090785_",
  "_090786_",
  "_090787_",
  "_090788_",
  "_090789_",
  "_090790_",
  "_090791_",
  "_090792_",
  "_090793_",
  "_090794_",
  "_090795_",
  "_090796_",
  "_090797_",
  "_090798_",
  "_090799_",
  "_090800_",
  "_090801_",
  "_090802_",
  "_090806_",
  "_090809_",
  "_090810_",
  "_090811_",
  "_090812_",
  "_090813_",
  "_090814_",
  "_090815_",
  "_090816_",
  "_090817_",
  "_090818_",
  "_090819_",
  "_090820_",
  "_090821_",
  "_090822_",
  "_090823_",
  "_090824_",
  "_090825_",
  "_090826_",
  "_090827_",
  "_090828_",
  "_090829_",
  "_090830_",
  "_090831_",
  "_090832_",
  "_090833_",
  "_090834_",
  "_090835_",
  "_090836_",
  "_090837_",
  "_090838_",
  "_090839_",
  "_090840_",
  "_090841_",
  "_090842_",
  "_090843_",
  "_090844_",
  "_090845_",
  "_090846_",
  "_090847_",
  "_090848_",
  "_090849_",
  "_090850_",
  "_090851_",
  "_090852_",
  "_090858_",
  "_090859_",
  "_090860_",
  "_090861_",
  "_090862_",
  "_090863_",
  "_090864_",
  "_090865_",
  "_090866_",
  "_090867_",
  "_090868_",
  "_090869_",
  "_090870_",
  "_090871_",
  "_090872_",
  "_090873_",
  "_090874_",
  "_090875_",
  "_090876_",
  "_090877_",
  "_090878_",
  "_090879_",
  "_090880_",
  "_090881_",
  "_090882_",
  "_090883_",
  "_090884_",
  "_090885_",
  "_090886_",
  "_090887_",
  "_090888_",
  "_090889_",
  "_090890_",
  "_090891_",
  "_090892_",
  "_090893_",
  "_090894_",
  "_090895_",
  "_090896_",
  "_090897_",
  "_090898_",
  "_090899_",
  "_090900_",
  "_090901_",
  "_090902_",
  "_090903_",
  "_090904_",
  "_090910_",
  "_090911_",
  "_090912_",
  "_090913_",
  "_090914_",
  "_090915_",
  "_090916_",
  "_090917_",
  "_090918_",
  "_090919_",
  "_090920_",
  "_090921_",
  "_090922_",
  "_090923_",
  "_090924_",
  "_090925_",
  "_090926_",
  "_090927_",
  "_090928_",
  "_090929_",
  "_090930_",
  "_090931_",
  "_090932_",
  "_090933_",
  "_090934_",
  "_090935_",
  "_090936_",
  "_090937_",
  "_090938_",
  "_090939_",
  "_090940_",
  "_090941_",
  "_090942_",
  "_091168_",
  "_092233_",
  "_092237_",
  "_092238_",
  "_092239_",
  "_092240_",
  "_092241_",
  "_092242_",
  "_092243_",
  "_092244_",
  "_092245_",
  "_092246_",
  "_092247_",
  "_092248_",
  "_092249_",
  "_092250_",
  "_092251_",
  "_092252_",
  "_092253_",
  "_092254_",
  "_092255_",
  "_092256_",
  "_092257_",
  "_092258_",
  "_092259_",
  "_095434_",
  "_095435_",
  "_095436_",
  "_095437_",
  "_095438_",
  "_095439_",
  "_095440_",
  "_095441_",
  "_095443_",
  "_095445_",
  "_095446_",
  "_095447_",
  "_096050_",
  "_096100_",
  "_096105_",
  "_096106_",
  "_097139_",
  "_097140_",
  "_097154_",
  "_097300_",
  "_097301_",
  "_097302_",
  "_097303_",
  "_097304_",
  "_097305_",
  "_097306_",
  "_097310_",
  "_097313_",
  "_097314_",
  "_097315_",
  "_097316_",
  "_097317_",
  "_097318_",
  "_097319_",
  "_097320_",
  "_097321_",
  "_097322_",
  "_097323_",
  "_097324_",
  "_097325_",
  "_097326_",
  "_097327_",
  "_097328_",
  "_097329_",
  "_097330_",
  "_097331_",
  "_097332_",
  "_097333_",
  "_097334_",
  "_097335_",
  "_097336_",
  "_097337_",
  "_097338_",
  "_097339_",
  "_097340_",
  "_097341_",
  "_097342_",
  "_097343_",
  "_097344_",
  "_097345_",
  "_097346_",
  "_097347_",
  "_097348_",
  "_097349_",
  "_097350_",
  "_097351_",
  "_097352_",
  "_097353_",
  "_097354_",
  "_097355_",
  "_097356_",
  "_097357_",
  "_097361_",
  "_097364_",
  "_097365_",
  "_097366_",
  "_097367_",
  "_097368_",
  "_097369_",
  "_097370_",
  "_097371_",
  "_097372_",
  "_097373_",
  "_097374_",
  "_097375_",
  "_097376_",
  "_097377_",
  "_097378_",
  "_097379_",
  "_097380_",
  "_097381_",
  "_097382_",
  "_097383_",
  "_097384_",
  "_097385_",
  "_097386_",
  "_097387_",
  "_097388_",
  "_097389_",
  "_097390_",
  "_097391_",
  "_097392_",
  "_097393_",
  "_097394_",
  "_097395_",
  "_097396_",
  "_097397_",
  "_097398_",
  "_097399_",
  "_097401_",
  "_097402_",
  "_097403_",
  "_097404_",
  "_097405_",
  "_097406_",
  "_097413_",
  "_097414_",
  "_097415_",
  "_097416_",
  "_097417_",
  "_097418_",
  "_097419_",
  "_097420_",
  "_097421_",
  "_097422_",
  "_097423_",
  "_097424_",
  "_097425_",
  "_097426_",
  "_097427_",
  "_097428_",
  "_097429_",
  "_097430_",
  "_097431_",
  "_097432_",
  "_097433_",
  "_097434_",
  "_097435_",
  "_097436_",
  "_097437_",
  "_097438_",
  "_097439_",
  "_097440_",
  "_097441_",
  "_097442_",
  "_097443_",
  "_097444_",
  "_097445_",
  "_097446_",
  "_097447_",
  "_097448_",
  "_097449_",
  "_097450_",
  "_097451_",
  "_097452_",
  "_099194_",
  "_099195_",
  "_099196_",
  "_099198_",
  "_099199_",
  "_099204_",
  "_099205_",
  "_099206_",
  "_099753_",
  "_099754_",
  "_099763_",
  "_099764_",
  "_099765_",
  "_099766_",
  "_099767_",
  "_099768_",
  "_099775_",
  "_100589_",
  "_100595_",
  "_100596_",
  "_100597_",
  "_100600_",
  "_100603_",
  "_100604_",
  "_100605_",
  "_100606_",
  "_100607_",
  "_100608_",
  "_100609_",
  "_100610_",
  "_100611_",
  "_100612_",
  "_100613_",
  "_100614_",
  "_100617_",
  "_100618_",
  "_100619_",
  "_100620_",
  "_100621_",
  "_100622_",
  "_100623_",
  "_100626_",
  "_100627_",
  "_100628_",
  "_100629_",
  "_100630_",
  "_100631_",
  "_100632_",
  "_100635_",
  "_100636_",
  "_100637_",
  "_100638_",
  "_100639_",
  "_100640_",
  "_100641_",
  "_100643_",
  "_100644_",
  "_100645_",
  "_100646_",
  "_100647_",
  "_100648_",
  "_100649_",
  "_100650_",
  "_100652_",
  "_100653_",
  "_100654_",
  "_100655_",
  "_100656_",
  "_100657_",
  "_100658_",
  "_100659_",
  "_100661_",
  "_100662_",
  "_100663_",
  "_100664_",
  "_100665_",
  "_100666_",
  "_100667_",
  "_100668_",
  "_100670_",
  "_100671_",
  "_100672_",
  "_100673_",
  "_100674_",
  "_100675_",
  "_100677_",
  "_100678_",
  "_100679_",
  "_100680_",
  "_100681_",
  "_100682_",
  "_100683_",
  "_100684_",
  "_100686_",
  "_100687_",
  "_100688_",
  "_100689_",
  "_100690_",
  "_100691_",
  "_100693_",
  "_100694_",
  "_100695_",
  "_100696_",
  "_100697_",
  "_100698_",
  "_100699_",
  "_100700_",
  "_100702_",
  "_100703_",
  "_100704_",
  "_100705_",
  "_100706_",
  "_100707_",
  "_100709_",
  "_100710_",
  "_100711_",
  "_100712_",
  "_100713_",
  "_100714_",
  "_100715_",
  "_100716_",
  "_100718_",
  "_100719_",
  "_100720_",
  "_100721_",
  "_100722_",
  "_100723_",
  "_100725_",
  "_100726_",
  "_100727_",
  "_100728_",
  "_100729_",
  "_100730_",
  "_100731_",
  "_100732_",
  "_100734_",
  "_100735_",
  "_100736_",
  "_100737_",
  "_100738_",
  "_100739_",
  "_100741_",
  "_100742_",
  "_100743_",
  "_100744_",
  "_100745_",
  "_100746_",
  "_100747_",
  "_100748_",
  "_100749_",
  "_100750_",
  "_100751_",
  "_100752_",
  "_100753_",
  "_100754_",
  "_100755_",
  "_100756_",
  "_100757_",
  "_100758_",
  "_100759_",
  "_100760_",
  "_100761_",
  "_100762_",
  "_100763_",
  "_100764_",
  "_100765_",
  "_100766_",
  "_100767_",
  "_100768_",
  "_100769_",
  "_100770_",
  "_100771_",
  "_100772_",
  "_100773_",
  "_100774_",
  "_100775_",
  "_100776_",
  "_100777_",
  "_100778_",
  "_100779_",
  "_100780_",
  "_100781_",
  "_100782_",
  "_100783_",
  "_100784_",
  "_100785_",
  "_100786_",
  "_100787_",
  "_100788_",
  "_100789_",
  "_100790_",
  "_100791_",
  "_100792_",
  "_100793_",
  "_100794_",
  "_100795_",
  "_100796_",
  "_100797_",
  "_100798_",
  "_100799_",
  "_100800_",
  "_100801_",
  "_100802_",
  "_100803_",
  "_100804_",
  "_100805_",
  "_100806_",
  "_100807_",
  "_100808_",
  "_100809_",
  "_100810_",
  "_100811_",
  "_100812_",
  "_100813_",
  "_100814_",
  "_100815_",
  "_100816_",
  "_100817_",
  "_100818_",
  "_100819_",
  "_100820_",
  "_100821_",
  "_100822_",
  "_100823_",
  "_100824_",
  "_100826_",
  "_100827_",
  "_100828_",
  "_100829_",
  "_100830_",
  "_100831_",
  "_100832_",
  "_100833_",
  "_100834_",
  "_100835_",
  "_100836_",
  "_100837_",
  "_100838_",
  "_100839_",
  "_100840_",
  "_100841_",
  "_100842_",
  "_100843_",
  "_100844_",
  "_100845_",
  "_100846_",
  "_100847_",
  "_100848_",
  "_100849_",
  "_100850_",
  "_100851_",
  "_100852_",
  "_100853_",
  "_100854_",
  "_100855_",
  "_100856_",
  "_100857_",
  "_100858_",
  "_100859_",
  "_100860_",
  "_100861_",
  "_100862_",
  "_100863_",
  "_100864_",
  "_100865_",
  "_100866_",
  "_100867_",
  "_100868_",
  "_100869_",
  "_100870_",
  "_100871_",
  "_100872_",
  "_100873_",
  "_100874_",
  "_100875_",
  "_100876_",
  "_100877_",
  "_100878_",
  "_100879_",
  "_100880_",
  "_100881_",
  "_100882_",
  "_100883_",
  "_100884_",
  "_100885_",
  "_100886_",
  "_100887_",
  "_100888_",
  "_100889_",
  "_100890_",
  "_100891_",
  "_100892_",
  "_100893_",
  "_100894_",
  "_100895_",
  "_100896_",
  "_100897_",
  "_100898_",
  "_100899_",
  "_100900_",
  "_100901_",
  "_100902_",
  "_100903_",
  "_100904_",
  "_100905_",
  "_100906_",
  "_100907_",
  "_100908_",
  "_100909_",
  "_100910_",
  "_100911_",
  "_100912_",
  "_100913_",
  "_100914_",
  "_100915_",
  "_100916_",
  "_100917_",
  "_100918_",
  "_100919_",
  "_100920_",
  "_100921_",
  "_100922_",
  "_100923_",
  "_100924_",
  "_100925_",
  "_100926_",
  "_100934_",
  "_100947_",
  "_101001_",
  "_101002_",
  "_101594_",
  "_101923_",
  "_102222_",
  "_102262_",
  "_102866_",
  "_102893_",
  "_103122_",
  "_103123_",
  "_103124_",
  "_103125_",
  "_103126_",
  "_103127_",
  "_103128_",
  "_103129_",
  "_103130_",
  "_103131_",
  "_103132_",
  "_103133_",
  "_103134_",
  "_103135_",
  "_103136_",
  "_103137_",
  "_103138_",
  "_103139_",
  "_103140_",
  "_103141_",
  "_103142_",
  "_103143_",
  "_103144_",
  "_103145_",
  "_103146_",
  "_103147_",
  "_103149_",
  "_103150_",
  "_103151_",
  "_103152_",
  "_103153_",
  "_103154_",
  "_103155_",
  "_103156_",
  "_103157_",
  "_103158_",
  "_103159_",
  "_103160_",
  "_103161_",
  "_103162_",
  "_103163_",
  "_103164_",
  "_103165_",
  "_103166_",
  "_103167_",
  "_103168_",
  "_103169_",
  "_103170_",
  "_103171_",
  "_103172_",
  "_103173_",
  "_103174_",
  "_103175_",
  "_103176_",
  "_103177_",
  "_103216_",
  "_103217_",
  "_103218_",
  "_103219_",
  "_103220_",
  "_103221_",
  "_103222_",
  "_103223_",
  "_103224_",
  "_103225_",
  "_103226_",
  "_103227_",
  "_103228_",
  "_103272_",
  "_103408_",
  "_103409_",
  "_103410_",
  "_103467_",
  "_104877_",
  "_104878_",
  "_104879_",
  "_104882_",
  "_104883_",
  "_104964_",
  "_104965_",
  "rebuffer1234",
  "rebuffer1246",
  "rebuffer1299",
  "rebuffer1300",
  "rebuffer1301",
  "rebuffer1302",
  "rebuffer1810",
  "rebuffer1816",
  "rebuffer1817",
  "rebuffer1818",
  "rebuffer1819",
  "rebuffer1821",
  "rebuffer1822",
  "rebuffer1823",
  "rebuffer1824",
  "rebuffer1828",
  "rebuffer1830",
  "rebuffer1831",
  "rebuffer1833",
  "rebuffer1834",
  "rebuffer1835",
  "rebuffer1836",
  "rebuffer1837",
  "rebuffer1838",
  "rebuffer1842",
  "rebuffer1844",
  "rebuffer1845",
  "rebuffer1915",
  "rebuffer1916",
  "rebuffer1917",
  "rebuffer1918",
  "rebuffer1919",
  "rebuffer1922",
  "rebuffer1923",
  "rebuffer1924",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer1927",
  "rebuffer1928",
  "rebuffer1930",
  "rebuffer1931",
  "rebuffer1932",
  "rebuffer1933",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1937",
  "rebuffer1938",
  "rebuffer1940",
  "rebuffer1941",
  "rebuffer1942",
  "rebuffer1943",
  "rebuffer1944",
  "rebuffer1945",
  "rebuffer1946",
  "rebuffer1948",
  "rebuffer1949",
  "rebuffer1950",
  "rebuffer1951",
  "rebuffer1952",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1955",
  "rebuffer2143",
  "rebuffer2144",
  "rebuffer2195",
  "rebuffer2197",
  "rebuffer2200",
  "rebuffer2260",
  "rebuffer2286",
  "rebuffer2288",
  "rebuffer2302",
  "rebuffer2303",
  "rebuffer2304",
  "rebuffer2305",
  "rebuffer2619",
  "rebuffer2620",
  "rebuffer347",
  "rebuffer58",
  "rebuffer65",
  "rebuffer66",
  "rebuffer67",
  "rebuffer68",
  "rebuffer70",
  "rebuffer71",
  "rebuffer75",
  "rebuffer77",
  # Flops of the clip flags, each on a leaf clock net of the 1.0 tree
  "u_engine.sts_loaded$_DFFE_PP_",
  "u_engine.u_hop_seq.solve_base[0]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[10]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[11]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[12]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[13]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[14]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[15]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[1]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[2]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[3]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[4]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[5]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[6]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[7]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_base[8]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_base[9]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[0]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[10]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[11]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[12]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[13]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[14]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[15]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[1]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[2]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[3]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[4]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[5]$_SDFFE_PP1P_",
  "u_engine.u_hop_seq.solve_step[6]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[7]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[8]$_SDFFE_PP0P_",
  "u_engine.u_hop_seq.solve_step[9]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[0]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[10]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[11]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[12]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[13]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[14]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[15]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[1]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[2]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[3]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[4]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[5]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[6]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[7]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_base[8]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_base[9]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[0]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[10]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[11]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[12]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[13]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[14]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[15]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[1]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[2]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[3]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[4]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[5]$_SDFFE_PP1P_",
  "u_engine.u_solver.fit_step[6]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[7]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[8]$_SDFFE_PP0P_",
  "u_engine.u_solver.fit_step[9]$_SDFFE_PP0P_",
  "u_engine.u_solver.solve_stop$_SDFFE_PP0P_",
  "u_engine.u_solver.upd_shift[0]$_SDFFE_PP0P_",
  "u_engine.u_solver.upd_shift[1]$_SDFFE_PP1P_",
  "u_engine.u_solver.upd_shift[2]$_SDFFE_PP0P_",
  "u_engine.u_solver.upd_shift[3]$_SDFFE_PP0P_",
]

# ============================================================================
# Goals
# ============================================================================

# The bounds are twice the estimate from the two synthesized netlists
# (build/f1250_eco2/pnr/reports/cones.rpt): 70 new flops, 2116 copied gates and
# 166 inverters make 2352 cells added, and 2058 gates are left dead.
[[goal]]
figure = "cells_added"
max    = 4704

[[goal]]
figure = "cells_removed"
max    = 4116

[[goal]]
figure = "nets_rerouted"
