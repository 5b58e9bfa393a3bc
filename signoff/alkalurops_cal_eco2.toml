# ----------------------------------------------------------------------------
# alkalurops_cal_eco2.toml  Sign-off configuration of ECO 2 at 1.0 GHz
# ----------------------------------------------------------------------------

include = "signoff/alkalurops_cal_eco2.limits.toml"
design  = "designs/alkalurops_cal_eco2.json"

[files]
synth = "build/eco2/syn/alkalurops_cal.v"
def   = "build/eco2/pnr/final.def"
gds   = "build/eco2/pnr/final.gds"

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

# ECO 2 starts from the routed database of release 1.1. Only the cells listed
# below may differ in place or in the clock tree.
[frozen]
start  = "build/eco1/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO for the solve's plan, loop gain, stop and tau saturation and the status bundle's reset, in which new flops join leaf clock nets and gates left without loads are removed"
# The list is generated: scripts/eco_changes.py writes it into the ECO's
# reports/frozen_except.toml, and scripts/frozen_except.py copies it here.
except = [
  # Gates that drove only the replaced cones, removed as dead logic
  "_066370_",
  "_066371_",
  "_066373_",
  "_066374_",
  "_066375_",
  "_066377_",
  "_066380_",
  "_066383_",
  "_066384_",
  "_066385_",
  "_066386_",
  "_066389_",
  "_066390_",
  "_066392_",
  "_066394_",
  "_066395_",
  "_066398_",
  "_066399_",
  "_066400_",
  "_066401_",
  "_066402_",
  "_066403_",
  "_066405_",
  "_066406_",
  "_066410_",
  "_066411_",
  "_066415_",
  "_066420_",
  "_066421_",
  "_066422_",
  "_066423_",
  "_066427_",
  "_066429_",
  "_066432_",
  "_066433_",
  "_066434_",
  "_066603_",
  "_066605_",
  "_066608_",
  "_066609_",
  "_066610_",
  "_066612_",
  "_066613_",
  "_066614_",
  "_066616_",
  "_066617_",
  "_066618_",
  "_066619_",
  "_066621_",
  "_066622_",
  "_066625_",
  "_066626_",
  "_066627_",
  "_066628_",
  "_066631_",
  "_066632_",
  "_066634_",
  "_066635_",
  "_066636_",
  "_066637_",
  "_066639_",
  "_066640_",
  "_066643_",
  "_066644_",
  "_066645_",
  "_066646_",
  "_066648_",
  "_066652_",
  "_066653_",
  "_066654_",
  "_066655_",
  "_066656_",
  "_066657_",
  "_066659_",
  "_066660_",
  "_066661_",
  "_066663_",
  "_066664_",
  "_066665_",
  "_066666_",
  "_066669_",
  "_066670_",
  "_066671_",
  "_066672_",
  "_066673_",
  "_066674_",
  "_066675_",
  "_066677_",
  "_066678_",
  "_066679_",
  "_066683_",
  "_066684_",
  "_066687_",
  "_066689_",
  "_066691_",
  "_066692_",
  "_066694_",
  "_066697_",
  "_066701_",
  "_066704_",
  "_066706_",
  "_066708_",
  "_066709_",
  "_066710_",
  "_066711_",
  "_066715_",
  "_066717_",
  "_066718_",
  "_066719_",
  "_066720_",
  "_066724_",
  "_066726_",
  "_066729_",
  "_066731_",
  "_067450_",
  "_067452_",
  "_067453_",
  "_067454_",
  "_067455_",
  "_067457_",
  "_067458_",
  "_067459_",
  "_067462_",
  "_067463_",
  "_067465_",
  "_067466_",
  "_067467_",
  "_067468_",
  "_067470_",
  "_067471_",
  "_067474_",
  "_067477_",
  "_067478_",
  "_067480_",
  "_067482_",
  "_067483_",
  "_067485_",
  "_067487_",
  "_067489_",
  "_067490_",
  "_067491_",
  "_067501_",
  "_067502_",
  "_067505_",
  "_067509_",
  "_067510_",
  "_067511_",
  "_067513_",
  "_067515_",
  "_067517_",
  "_067518_",
  "_067519_",
  "_067523_",
  "_067524_",
  "_067526_",
  "_067529_",
  "_067530_",
  "_068847_",
  "_068848_",
  "_068852_",
  "_068854_",
  "_068856_",
  "_068857_",
  "_068858_",
  "_068859_",
  "_068862_",
  "_068864_",
  "_068866_",
  "_068867_",
  "_068868_",
  "_068869_",
  "_068870_",
  "_068873_",
  "_068876_",
  "_068877_",
  "_068879_",
  "_068880_",
  "_068881_",
  "_068882_",
  "_068883_",
  "_068885_",
  "_068888_",
  "_068890_",
  "_068892_",
  "_068894_",
  "_068895_",
  "_068896_",
  "_068898_",
  "_068901_",
  "_068902_",
  "_068903_",
  "_068906_",
  "_068908_",
  "_068910_",
  "_068912_",
  "_068915_",
  "_068918_",
  "_068919_",
  "_068920_",
  "_068921_",
  "_068923_",
  "_068925_",
  "_068926_",
  "_068928_",
  "_068930_",
  "_068931_",
  "_068932_",
  "_068933_",
  "_068935_",
  "_068937_",
  "_068940_",
  "_068941_",
  "_068946_",
  "_068950_",
  "_068951_",
  "_068953_",
  "_068954_",
  "_068955_",
  "_068961_",
  "_069714_",
  "_069715_",
  "_069717_",
  "_069718_",
  "_069720_",
  "_069721_",
  "_069723_",
  "_069724_",
  "_069727_",
  "_069728_",
  "_069731_",
  "_069733_",
  "_069734_",
  "_069737_",
  "_069738_",
  "_069740_",
  "_069742_",
  "_069743_",
  "_069744_",
  "_069748_",
  "_069750_",
  "_069751_",
  "_069752_",
  "_069754_",
  "_069755_",
  "_069757_",
  "_069759_",
  "_069761_",
  "_069762_",
  "_069766_",
  "_069767_",
  "_069768_",
  "_069770_",
  "_069771_",
  "_069772_",
  "_069774_",
  "_069775_",
  "_069778_",
  "_069780_",
  "_069781_",
  "_069782_",
  "_069783_",
  "_069786_",
  "_069810_",
  "_069812_",
  "_069814_",
  "_069815_",
  "_069818_",
  "_069860_",
  "_069861_",
  "_069862_",
  "_071707_",
  "_072192_",
  "_072213_",
  "_072216_",
  "_072219_",
  "_072221_",
  "_072223_",
  "_072225_",
  "_072226_",
  "_072227_",
  "_072229_",
  "_072232_",
  "_072473_",
  "_072476_",
  "_072479_",
  "_072482_",
  "_072826_",
  "_072830_",
  "_072920_",
  "_072921_",
  "_072923_",
  "_072929_",
  "_072930_",
  "_072932_",
  "_072938_",
  "_072939_",
  "_072941_",
  "_072948_",
  "_072949_",
  "_072951_",
  "_072958_",
  "_072959_",
  "_072961_",
  "_072968_",
  "_072969_",
  "_072971_",
  "_072978_",
  "_072979_",
  "_072981_",
  "_073257_",
  "_073259_",
  "_073260_",
  "_073261_",
  "_073262_",
  "_073265_",
  "_073266_",
  "_073267_",
  "_073269_",
  "_073270_",
  "_073271_",
  "_073273_",
  "_073275_",
  "_073277_",
  "_073278_",
  "_073279_",
  "_073280_",
  "_073281_",
  "_073283_",
  "_073285_",
  "_073348_",
  "_073354_",
  "_073462_",
  "_073532_",
  "_077351_",
  "_077352_",
  "_077625_",
  "_077691_",
  "_077692_",
  "_077693_",
  "_077694_",
  "_077695_",
  "_077696_",
  "_077698_",
  "_077788_",
  "_077789_",
  "_077814_",
  "_077836_",
  "_078116_",
  "_078117_",
  "_078118_",
  "_078623_",
  "_078624_",
  "_078626_",
  "_078627_",
  "_078630_",
  "_078631_",
  "_078632_",
  "_078635_",
  "_078636_",
  "_078637_",
  "_078639_",
  "_078643_",
  "_078644_",
  "_078647_",
  "_078649_",
  "_078650_",
  "_078652_",
  "_078657_",
  "_078658_",
  "_078911_",
  "_078912_",
  "_079003_",
  "_079079_",
  "_079080_",
  "_079081_",
  "_079082_",
  "_079083_",
  "_079084_",
  "_079085_",
  "_079086_",
  "_079087_",
  "_079134_",
  "_079253_",
  "_079272_",
  "_079273_",
  "_079281_",
  "_080068_",
  "_080069_",
  "_080070_",
  "_080072_",
  "_080073_",
  "_080076_",
  "_080163_",
  "_080199_",
  "_080342_",
  "_080449_",
  "_080459_",
  "_080460_",
  "_080461_",
  "_080462_",
  "_080463_",
  "_080464_",
  "_080465_",
  "_080466_",
  "_080467_",
  "_080468_",
  "_080469_",
  "_080524_",
  "_080874_",
  "_081034_",
  "_081043_",
  "_081044_",
  "_081053_",
  "_081062_",
  "_081063_",
  "_081064_",
  "_081069_",
  "_081070_",
  "_081071_",
  "_081072_",
  "_081073_",
  "_081074_",
  "_081075_",
  "_081076_",
  "_081077_",
  "_081082_",
  "_081083_",
  "_081084_",
  "_081089_",
  "_081090_",
  "_081091_",
  "_081092_",
  "_081093_",
  "_081094_",
  "_081100_",
  "_081105_",
  "_081110_",
  "_081190_",
  "_081193_",
  "_081196_",
  "_081199_",
  "_081202_",
  "_081205_",
  "_081208_",
  "_081210_",
  "_081211_",
  "_081212_",
  "_081218_",
  "_085386_",
  "_085390_",
  "_085391_",
  "_085392_",
  "_085393_",
  "_085394_",
  "_085395_",
  "_085396_",
  "_085397_",
  "_085398_",
  "_085399_",
  "_085400_",
  "_085401_",
  "_085402_",
  "_085403_",
  "_085404_",
  "_085405_",
  "_085406_",
  "_085407_",
  "_085408_",
  "_085409_",
  "_085410_",
  "_085411_",
  "_085412_",
  "_085413_",
  "_085414_",
  "_085415_",
  "_085416_",
  "_085417_",
  "_085418_",
  "_085419_",
  "_085420_",
  "_085421_",
  "_085422_",
  "_085423_",
  "_085424_",
  "_085425_",
  "_085426_",
  "_085725_",
  "_085726_",
  "_086014_",
  "_086015_",
  "_086026_",
  "_086027_",
  "_086137_",
  "_086647_",
  "_086648_",
  "_086761_",
  "_088800_",
  "_088809_",
  "_088810_",
  "_088817_",
  "_088818_",
  "_088819_",
  "_088820_",
  "_088821_",
  "_088822_",
  "_088823_",
  "_088824_",
  "_088825_",
  "_088826_",
  "_088827_",
  "_089002_",
  "_089004_",
  "_089007_",
  "_089008_",
  "_089009_",
  "_089089_",
  "_089240_",
  "_089242_",
  "_089244_",
  "_089246_",
  "_089253_",
  "_089255_",
  "_089256_",
  "_089324_",
  "_089328_",
  "_089389_",
  "_089391_",
  "_089392_",
  "_089493_",
  "_089544_",
  "_089623_",
  "_089624_",
  "_089625_",
  "_089626_",
  "_089627_",
  "_089630_",
  "_089679_",
  "_089680_",
  "_089694_",
  "_089695_",
  "_089696_",
  "_089697_",
  "_089698_",
  "_089701_",
  "_089731_",
  "_089735_",
  "_089760_",
  "_089833_",
  "_089853_",
  "_089854_",
  "_089855_",
  "_089856_",
  "_089911_",
  "_089921_",
  "_089922_",
  "_089923_",
  "_089925_",
  "_089927_",
  "_089928_",
  "_089929_",
  "_089930_",
  "_089931_",
  "_090008_",
  "_090011_",
  "_090014_",
  "_090017_",
  "_090020_",
  "_090063_",
  "_090064_",
  "_090065_",
  "_090066_",
  "_090067_",
  "_090068_",
  "_090069_",
  "_090070_",
  "_090071_",
  "_090072_",
  "_090073_",
  "_090074_",
  "_090075_",
  "_090076_",
  "_090077_",
  "_090078_",
  "_090243_",
  "_090244_",
  "_090245_",
  "_090246_",
  "_090247_",
  "_090248_",
  "_090249_",
  "_090250_",
  "_090251_",
  "_090252_",
  "_092421_",
  "_092422_",
  "_092423_",
  "_092424_",
  "_092425_",
  "_092426_",
  "_092427_",
  "_092428_",
  "_092429_",
  "_092430_",
  "_092431_",
  "_092432_",
  "_092433_",
  "_092434_",
  "_092435_",
  "_092436_",
  "_092437_",
  "_092438_",
  "_092439_",
  "_092440_",
  "_092441_",
  "_092442_",
  "_092443_",
  "_092444_",
  "_092445_",
  "_092446_",
  "_092447_",
  "_092448_",
  "_092449_",
  "_092450_",
  "_092451_",
  "_092452_",
  "_092453_",
  "_092454_",
  "_092455_",
  "_092494_",
  "_092495_",
  "_092496_",
  "_092497_",
  "_092498_",
  "_092499_",
  "_092500_",
  "_092501_",
  "_092502_",
  "_092503_",
  "_092504_",
  "_092505_",
  "_092506_",
  "_092507_",
  "_092508_",
  "_092509_",
  "_092510_",
  "_092511_",
  "_092512_",
  "_092513_",
  "_092514_",
  "_092515_",
  "_092516_",
  "_092517_",
  "_092518_",
  "_092519_",
  "_092520_",
  "_092521_",
  "_092522_",
  "_092523_",
  "_092524_",
  "_092525_",
  "_092526_",
  "_092527_",
  "_092528_",
  "_092529_",
  "_092530_",
  "_092531_",
  "_092532_",
  "_092533_",
  "_092534_",
  "_092535_",
  "_092536_",
  "_092537_",
  "_092538_",
  "_092539_",
  "_092540_",
  "_092541_",
  "_092542_",
  "_092543_",
  "_092544_",
  "_092545_",
  "_092546_",
  "_092547_",
  "_092548_",
  "_092549_",
  "_092550_",
  "_092551_",
  "_092552_",
  "_092553_",
  "_092599_",
  "_092600_",
  "_092601_",
  "_092602_",
  "_092603_",
  "_092604_",
  "_092605_",
  "_092606_",
  "_092607_",
  "_092608_",
  "_092609_",
  "_092610_",
  "_092611_",
  "_092612_",
  "_092613_",
  "_092614_",
  "_092615_",
  "_092616_",
  "_092617_",
  "_092618_",
  "_092619_",
  "_092620_",
  "_092621_",
  "_092622_",
  "_092623_",
  "_092624_",
  "_092625_",
  "_092626_",
  "_092627_",
  "_092628_",
  "_092629_",
  "_092630_",
  "_092631_",
  "_092632_",
  "_092633_",
  "_092634_",
  "_092635_",
  "_092636_",
  "_092637_",
  "_092638_",
  "_092639_",
  "_092640_",
  "_092641_",
  "_092642_",
  "_092643_",
  "_092644_",
  "_092645_",
  "_092646_",
  "_092647_",
  "_092648_",
  "_092649_",
  "_092650_",
  "_092651_",
  "_092652_",
  "_092653_",
  "_092654_",
  "_092655_",
  "_092656_",
  "_092657_",
  "_092658_",
  "_092659_",
  "_092660_",
  "_092661_",
  "_092662_",
  "_092663_",
  "_092664_",
  "_092665_",
  "_092666_",
  "_092667_",
  "_092668_",
  "_092669_",
  "_092670_",
  "_092671_",
  "_092672_",
  "_092673_",
  "_092674_",
  "_092675_",
  "_092676_",
  "_092677_",
  "_092678_",
  "_092679_",
  "_092680_",
  "_092681_",
  "_092682_",
  "_092683_",
  "_092684_",
  "_092685_",
  "_092686_",
  "_092687_",
  "_092688_",
  "_092689_",
  "_092690_",
  "_092691_",
  "_092692_",
  "_092693_",
  "_092694_",
  "_092695_",
  "_092696_",
  "_092697_",
  "_092698_",
  "_092699_",
  "_092700_",
  "_092701_",
  "_092702_",
  "_092703_",
  "_092704_",
  "_092705_",
  "_092706_",
  "_092707_",
  "_092708_",
  "_092709_",
  "_092710_",
  "_092711_",
  "_092712_",
  "_092713_",
  "_092714_",
  "_092715_",
  "_092716_",
  "_092717_",
  "_092718_",
  "_092934_",
  "_092955_",
  "_093160_",
  "_093161_",
  "_093162_",
  "_093163_",
  "_093164_",
  "_093165_",
  "_093166_",
  "_093167_",
  "_093168_",
  "_093169_",
  "_093170_",
  "_093171_",
  "_093172_",
  "_093173_",
  "_093174_",
  "_093175_",
  "_093176_",
  "_093177_",
  "_093178_",
  "_093179_",
  "_093180_",
  "_093181_",
  "_093182_",
  "_093183_",
  "_093184_",
  "_093185_",
  "_093186_",
  "_093187_",
  "_093188_",
  "_093189_",
  "_093190_",
  "_093191_",
  "_093192_",
  "_093193_",
  "_093194_",
  "_093195_",
  "_093196_",
  "_093197_",
  "_093198_",
  "_093199_",
  "_093200_",
  "_093201_",
  "_093202_",
  "_093203_",
  "_093204_",
  "_093205_",
  "_093206_",
  "_093207_",
  "_093208_",
  "_093209_",
  "_093210_",
  "_093211_",
  "_093212_",
  "_093213_",
  "_093214_",
  "_093215_",
  "_093216_",
  "_093217_",
  "_093218_",
  "_093219_",
  "_093220_",
  "_093221_",
  "_093222_",
  "_093223_",
  "_093224_",
  "_093225_",
  "_093226_",
  "_093227_",
  "_093228_",
  "_093229_",
  "_093230_",
  "_093231_",
  "_093232_",
  "_093233_",
  "_093234_",
  "_093235_",
  "_093236_",
  "_093237_",
  "_093238_",
  "_093239_",
  "_093240_",
  "_093241_",
  "_093242_",
  "_093243_",
  "_093244_",
  "_093245_",
  "_093246_",
  "_093247_",
  "_093248_",
  "_093249_",
  "_093250_",
  "_093251_",
  "_093252_",
  "_093253_",
  "_093254_",
  "_093255_",
  "_093256_",
  "_093257_",
  "_093258_",
  "_093259_",
  "_093260_",
  "_093261_",
  "_093262_",
  "_093263_",
  "_093264_",
  "_093265_",
  "_093266_",
  "_093267_",
  "_093268_",
  "_093269_",
  "_093270_",
  "_093271_",
  "_093272_",
  "_093273_",
  "_093274_",
  "_093275_",
  "_093276_",
  "_093277_",
  "_093278_",
  "_093279_",
  "_093280_",
  "_093281_",
  "_093282_",
  "_093283_",
  "_093284_",
  "_093285_",
  "_093286_",
  "_093287_",
  "_093288_",
  "_093289_",
  "_093290_",
  "_093291_",
  "_093292_",
  "_093293_",
  "_093294_",
  "_093302_",
  "_093303_",
  "_093304_",
  "_093305_",
  "_093384_",
  "_093385_",
  "_093386_",
  "_093387_",
  "_093388_",
  "_093389_",
  "_093390_",
  "_093391_",
  "_093392_",
  "_093393_",
  "_093394_",
  "_093395_",
  "_093396_",
  "_093397_",
  "_093398_",
  "_093399_",
  "_093400_",
  "_093401_",
  "_093402_",
  "_093403_",
  "_093404_",
  "_093405_",
  "_093406_",
  "_093407_",
  "_093408_",
  "_093409_",
  "_093410_",
  "_093411_",
  "_093412_",
  "_093413_",
  "_093414_",
  "_093415_",
  "_093416_",
  "_093417_",
  "_093418_",
  "_093419_",
  "_093420_",
  "_093421_",
  "_093422_",
  "_093423_",
  "_093424_",
  "_093425_",
  "_093426_",
  "_093427_",
  "_093428_",
  "_093429_",
  "_093430_",
  "_093431_",
  "_093432_",
  "_093433_",
  "_093434_",
  "_093435_",
  "_093436_",
  "_093437_",
  "_093438_",
  "_093439_",
  "_093440_",
  "_093441_",
  "_093442_",
  "_093443_",
  "_093444_",
  "_093445_",
  "_093446_",
  "_093447_",
  "_093448_",
  "_093449_",
  "_093450_",
  "_093451_",
  "_093452_",
  "_093453_",
  "_093454_",
  "_093455_",
  "_093456_",
  "_093457_",
  "_093458_",
  "_093459_",
  "_093460_",
  "_093461_",
  "_093462_",
  "_093463_",
  "_093464_",
  "_093465_",
  "_093466_",
  "_093468_",
  "_093469_",
  "_093470_",
  "_093471_",
  "_093472_",
  "_094238_",
  "_095017_",
  "_095068_",
  "_095069_",
  "_095070_",
  "_095071_",
  "_095072_",
  "_095073_",
  "_095074_",
  "_095075_",
  "_095076_",
  "_095077_",
  "_095078_",
  "_095079_",
  "_095080_",
  "_095081_",
  "_095082_",
  "_095083_",
  "_095084_",
  "_095085_",
  "_095086_",
  "_095087_",
  "_095088_",
  "_095089_",
  "_095090_",
  "_095091_",
  "_095092_",
  "_095093_",
  "_095094_",
  "_095095_",
  "_095134_",
  "_095135_",
  "_095136_",
  "_095137_",
  "_095138_",
  "_095139_",
  "_095140_",
  "_095141_",
  "_095191_",
  "_095192_",
  "_095193_",
  "_095194_",
  "_095195_",
  "_095196_",
  "_095197_",
  "_095198_",
  "_095199_",
  "_095200_",
  "_095201_",
  "_095202_",
  "_095203_",
  "_095204_",
  "_095205_",
  "_095206_",
  "_095207_",
  "_095208_",
  "_095209_",
  "_095210_",
  "_095211_",
  "_095212_",
  "_095213_",
  "_095214_",
  "_095215_",
  "_095216_",
  "_095217_",
  "_095218_",
  "_095219_",
  "_095220_",
  "_095221_",
  "_095222_",
  "_095223_",
  "_095224_",
  "_095242_",
  "_095389_",
  "_095390_",
  "_095391_",
  "_095392_",
  "_095393_",
  "_095394_",
  "_095395_",
  "_095396_",
  "_095397_",
  "_095398_",
  "_095399_",
  "_095400_",
  "_095401_",
  "_095402_",
  "_095403_",
  "_095404_",
  "_095405_",
  "_095406_",
  "_095407_",
  "_095408_",
  "_095409_",
  "_095410_",
  "_095411_",
  "_095412_",
  "_095413_",
  "_095414_",
  "_095415_",
  "_095416_",
  "_095417_",
  "_095418_",
  "_095419_",
  "_095420_",
  "_095421_",
  "_095422_",
  "_095423_",
  "_095424_",
  "_095425_",
  "_095426_",
  "_095436_",
  "_095437_",
  "_095441_",
  "_095442_",
  "_095446_",
  "_095447_",
  "_095448_",
  "_095449_",
  "_095453_",
  "_095454_",
  "_095455_",
  "_095456_",
  "_095460_",
  "_095461_",
  "_095462_",
  "_095548_",
  "_095549_",
  "_095550_",
  "_095551_",
  "_095552_",
  "_095553_",
  "_095554_",
  "_095555_",
  "_095556_",
  "_095557_",
  "_095558_",
  "_095559_",
  "_095560_",
  "_095582_",
  "_095583_",
  "_095584_",
  "_095585_",
  "_095586_",
  "_095587_",
  "_095606_",
  "_095607_",
  "_095608_",
  "_095609_",
  "_095610_",
  "_095611_",
  "_095612_",
  "_095613_",
  "_095614_",
  "_095615_",
  "_095616_",
  "_095617_",
  "_095618_",
  "_095619_",
  "_095620_",
  "_095621_",
  "_095622_",
  "_095623_",
  "_095624_",
  "_095625_",
  "_095626_",
  "_095627_",
  "_095628_",
  "_095629_",
  "_095630_",
  "_095631_",
  "_095632_",
  "_095633_",
  "_095634_",
  "_095635_",
  "_095636_",
  "_095637_",
  "_095638_",
  "_095639_",
  "_095640_",
  "_095641_",
  "_095643_",
  "_095646_",
  "_095648_",
  "_095649_",
  "_095650_",
  "_095651_",
  "_095652_",
  "_095653_",
  "_095654_",
  "_095655_",
  "_095656_",
  "_095657_",
  "_095658_",
  "_095659_",
  "_095660_",
  "_095662_",
  "_095663_",
  "_095664_",
  "_095665_",
  "_095666_",
  "_095667_",
  "_095670_",
  "_095671_",
  "_095672_",
  "_095673_",
  "_095674_",
  "_095675_",
  "_095676_",
  "_095678_",
  "_095679_",
  "_095680_",
  "_095681_",
  "_095682_",
  "_095683_",
  "_095685_",
  "_095686_",
  "_095687_",
  "_095688_",
  "_095689_",
  "_095690_",
  "_095691_",
  "_095694_",
  "_095695_",
  "_095696_",
  "_095697_",
  "_095698_",
  "_095699_",
  "_095702_",
  "_095703_",
  "_095704_",
  "_095705_",
  "_095706_",
  "_095707_",
  "_095709_",
  "_095710_",
  "_095711_",
  "_095712_",
  "_095713_",
  "_095714_",
  "_095716_",
  "_095717_",
  "_095718_",
  "_095719_",
  "_095720_",
  "_095721_",
  "_095722_",
  "_095723_",
  "_095725_",
  "_095726_",
  "_095727_",
  "_095728_",
  "_095729_",
  "_095731_",
  "_095732_",
  "_095733_",
  "_095734_",
  "_095735_",
  "_095736_",
  "_095737_",
  "_095739_",
  "_095740_",
  "_095741_",
  "_095742_",
  "_095743_",
  "_095745_",
  "_095746_",
  "_095747_",
  "_095748_",
  "_095749_",
  "_095750_",
  "_095751_",
  "_095753_",
  "_095754_",
  "_095755_",
  "_095756_",
  "_095757_",
  "_095759_",
  "_095760_",
  "_095761_",
  "_095762_",
  "_095763_",
  "_095764_",
  "_095765_",
  "_095767_",
  "_095768_",
  "_095769_",
  "_095770_",
  "_095771_",
  "_095773_",
  "_095774_",
  "_095775_",
  "_095776_",
  "_095777_",
  "_095778_",
  "_095779_",
  "_095780_",
  "_095781_",
  "_095782_",
  "_095783_",
  "_095784_",
  "_095785_",
  "_095786_",
  "_095787_",
  "_095788_",
  "_095789_",
  "_095790_",
  "_095791_",
  "_095792_",
  "_095793_",
  "_095794_",
  "_095795_",
  "_095796_",
  "_095797_",
  "_095798_",
  "_095799_",
  "_095800_",
  "_095801_",
  "_095802_",
  "_095803_",
  "_095804_",
  "_095805_",
  "_095806_",
  "_095807_",
  "_095808_",
  "_095809_",
  "_095810_",
  "_095811_",
  "_095812_",
  "_095813_",
  "_095814_",
  "_095815_",
  "_095816_",
  "_095817_",
  "_095818_",
  "_095819_",
  "_095820_",
  "_095821_",
  "_095822_",
  "_095823_",
  "_095824_",
  "_095825_",
  "_095826_",
  "_095827_",
  "_095828_",
  "_095829_",
  "_095830_",
  "_095831_",
  "_095832_",
  "_095833_",
  "_095834_",
  "_095835_",
  "_095836_",
  "_095837_",
  "_095838_",
  "_095839_",
  "_095840_",
  "_095841_",
  "_095842_",
  "_095843_",
  "_095844_",
  "_095845_",
  "_095846_",
  "_095847_",
  "_095848_",
  "_095849_",
  "_095850_",
  "_095851_",
  "_095852_",
  "_095853_",
  "_095854_",
  "_095855_",
  "_095856_",
  "_095857_",
  "_095858_",
  "_095859_",
  "_095860_",
  "_095861_",
  "_095863_",
  "_095864_",
  "_095928_",
  "_095929_",
  "_095930_",
  "_095931_",
  "_095936_",
  "_095937_",
  "_095938_",
  "_095939_",
  "_095940_",
  "_095942_",
  "_095945_",
  "_095948_",
  "_095951_",
  "_095954_",
  "_095957_",
  "_095960_",
  "_095963_",
  "_095966_",
  "_095969_",
  "_095972_",
  "_095975_",
  "_095976_",
  "_095977_",
  "_095978_",
  "_095979_",
  "_095980_",
  "_095981_",
  "_095982_",
  "_095983_",
  "_095984_",
  "_095985_",
  "_095986_",
  "_095987_",
  "_095988_",
  "_095989_",
  "_095990_",
  "_095991_",
  "_095992_",
  "_095993_",
  "_095994_",
  "_095995_",
  "_095996_",
  "_095997_",
  "_095998_",
  "_095999_",
  "_096000_",
  "_096001_",
  "_096002_",
  "_096003_",
  "_096004_",
  "_096005_",
  "_096006_",
  "_096007_",
  "_096008_",
  "_096009_",
  "_096010_",
  "_096011_",
  "_096012_",
  "_096013_",
  "_096014_",
  "_096083_",
  "_096143_",
  "_096175_",
  "_096234_",
  "_096235_",
  "_096236_",
  "_096237_",
  "_096238_",
  "_096239_",
  "_096240_",
  "_096298_",
  "_096299_",
  "_096300_",
  "_096301_",
  "_096302_",
  "_096303_",
  "_096304_",
  "_096305_",
  "_096306_",
  "_096307_",
  "_096308_",
  "_096309_",
  "_096310_",
  "_096311_",
  "_096312_",
  "_096313_",
  "_096314_",
  "_096315_",
  "_096316_",
  "_096317_",
  "_096318_",
  "_096319_",
  "_096325_",
  "_096326_",
  "_096327_",
  "_096328_",
  "_096329_",
  "_096330_",
  "_096331_",
  "_096332_",
  "_096333_",
  "_096334_",
  "_096335_",
  "_096336_",
  "_096337_",
  "_096338_",
  "_096339_",
  "_096340_",
  "_096341_",
  "_096342_",
  "_096343_",
  "_096344_",
  "_096345_",
  "_096346_",
  "_096392_",
  "_096393_",
  "_096429_",
  "_096430_",
  "_096432_",
  "_096433_",
  "_096469_",
  "_096470_",
  "_096471_",
  "_096472_",
  "_096473_",
  "_096474_",
  "_096481_",
  "_096482_",
  "_096483_",
  "_096484_",
  "_096485_",
  "_096486_",
  "_096487_",
  "_096488_",
  "_096489_",
  "_096490_",
  "_096491_",
  "_096492_",
  "_096493_",
  "_096494_",
  "_096495_",
  "_096496_",
  "_096497_",
  "_096498_",
  "_096499_",
  "_096500_",
  "_096501_",
  "_096502_",
  "_096503_",
  "_096504_",
  "_096505_",
  "_096506_",
  "_096507_",
  "_096508_",
  "_096509_",
  "_096510_",
  "_096511_",
  "_096512_",
  "_096513_",
  "_096514_",
  "_096515_",
  "_096516_",
  "_096517_",
  "_096518_",
  "_097748_",
  "_099188_",
  "_099189_",
  "_099190_",
  "_099191_",
  "_099192_",
  "_099193_",
  "_099194_",
  "_099195_",
  "_099196_",
  "_099197_",
  "_099198_",
  "_099199_",
  "_099200_",
  "_099201_",
  "_099202_",
  "_099203_",
  "_099204_",
  "_099205_",
  "_099206_",
  "_099207_",
  "_099208_",
  "_099209_",
  "_099210_",
  "_099211_",
  "_099212_",
  "_099213_",
  "_099214_",
  "_099215_",
  "_099216_",
  "_099217_",
  "_099218_",
  "_099219_",
  "_099220_",
  "_099221_",
  "_099222_",
  "_099223_",
  "_099224_",
  "_099225_",
  "_099226_",
  "_099227_",
  "_099228_",
  "_099230_",
  "_099231_",
  "_099232_",
  "_099233_",
  "_099234_",
  "_099235_",
  "_099236_",
  "_099237_",
  "_099238_",
  "_099239_",
  "_099240_",
  "_099241_",
  "_099242_",
  "_099243_",
  "_099244_",
  "_099245_",
  "_099246_",
  "_099247_",
  "_099248_",
  "_099249_",
  "_099250_",
  "_099251_",
  "_099252_",
  "_099253_",
  "_099254_",
  "_099255_",
  "_099256_",
  "_099257_",
  "_099258_",
  "_099259_",
  "_099260_",
  "_099261_",
  "_099262_",
  "_099263_",
  "_099264_",
  "_099265_",
  "_099266_",
  "_099267_",
  "_099268_",
  "_099269_",
  "_099270_",
  "_099271_",
  "_099272_",
  "_099273_",
  "_099274_",
  "_099275_",
  "_099276_",
  "_099277_",
  "_099278_",
  "_099279_",
  "_099280_",
  "_099281_",
  "_099282_",
  "_099283_",
  "_099284_",
  "_099285_",
  "_099286_",
  "_099287_",
  "_099288_",
  "_099289_",
  "_099290_",
  "_099291_",
  "_099292_",
  "_099293_",
  "_099294_",
  "_099295_",
  "_099296_",
  "_099297_",
  "_099298_",
  "_099299_",
  "_099300_",
  "_099301_",
  "_099302_",
  "_099303_",
  "_099304_",
  "_099305_",
  "_099306_",
  "_099307_",
  "_099308_",
  "_099309_",
  "_099310_",
  "_099311_",
  "_099312_",
  "_099313_",
  "_099314_",
  "_099315_",
  "_099316_",
  "_099317_",
  "_099318_",
  "_099319_",
  "_099320_",
  "_099321_",
  "_099322_",
  "_099323_",
  "_099324_",
  "_099325_",
  "_099326_",
  "_099327_",
  "_099328_",
  "_099329_",
  "_099330_",
  "_099331_",
  "_099332_",
  "_099333_",
  "_099334_",
  "_099335_",
  "_099336_",
  "_099337_",
  "_099338_",
  "_099339_",
  "_099340_",
  "_099341_",
  "_099344_",
  "_099345_",
  "_099346_",
  "_099347_",
  "_099348_",
  "_099349_",
  "_099350_",
  "_099351_",
  "_099352_",
  "_099353_",
  "_099354_",
  "_099355_",
  "_099356_",
  "_099357_",
  "_099358_",
  "_099359_",
  "_099360_",
  "_099361_",
  "_099362_",
  "_099363_",
  "_099364_",
  "_099365_",
  "_099366_",
  "_099367_",
  "_099368_",
  "_099369_",
  "_099370_",
  "_099371_",
  "_099372_",
  "_099373_",
  "_099374_",
  "_099375_",
  "_099376_",
  "_099377_",
  "_099378_",
  "_099379_",
  "_099380_",
  "_099381_",
  "_099382_",
  "_099383_",
  "_099384_",
  "_099385_",
  "_099386_",
  "_099387_",
  "_099388_",
  "_099389_",
  "_099390_",
  "_099417_",
  "_099418_",
  "_099445_",
  "_099446_",
  "_099447_",
  "_099448_",
  "_099449_",
  "_099450_",
  "_099453_",
  "_099454_",
  "_099455_",
  "_099456_",
  "_099457_",
  "_099460_",
  "_099461_",
  "_099462_",
  "_099463_",
  "_099464_",
  "_099465_",
  "_099466_",
  "_099467_",
  "_099474_",
  "_099475_",
  "_099477_",
  "_099478_",
  "_099479_",
  "_099480_",
  "_099481_",
  "_099482_",
  "_099483_",
  "_099484_",
  "_099485_",
  "_099486_",
  "_099487_",
  "_099488_",
  "_099489_",
  "_099491_",
  "_099492_",
  "_099493_",
  "_099494_",
  "_099495_",
  "_099496_",
  "_099497_",
  "_099498_",
  "_099499_",
  "_099500_",
  "_099501_",
  "_099502_",
  "_099503_",
  "_099504_",
  "_099505_",
  "_099506_",
  "_099507_",
  "_099508_",
  "_099509_",
  "_099510_",
  "_099511_",
  "_099512_",
  "_099513_",
  "_099514_",
  "_099515_",
  "_099516_",
  "_099517_",
  "_099518_",
  "_099519_",
  "_099520_",
  "_099521_",
  "_099522_",
  "_099523_",
  "_099524_",
  "_099525_",
  "_099526_",
  "_099527_",
  "_099528_",
  "_099529_",
  "_099530_",
  "_099531_",
  "_099532_",
  "_099533_",
  "_099534_",
  "_099535_",
  "_099536_",
  "_099537_",
  "_099538_",
  "_099539_",
  "_099540_",
  "_099541_",
  "_099542_",
  "_099543_",
  "_099544_",
  "_099545_",
  "_099546_",
  "_099547_",
  "_099548_",
  "_099549_",
  "_099550_",
  "_099551_",
  "_099552_",
  "_099553_",
  "_099554_",
  "_099555_",
  "_099556_",
  "_099557_",
  "_099558_",
  "_099559_",
  "_099560_",
  "_099561_",
  "_099562_",
  "_099563_",
  "_099564_",
  "_099565_",
  "_099566_",
  "_099567_",
  "_099568_",
  "_099569_",
  "_099570_",
  "_099571_",
  "_099572_",
  "_099574_",
  "_099575_",
  "_099576_",
  "_099577_",
  "_099578_",
  "_099579_",
  "_099580_",
  "_099581_",
  "_099582_",
  "_099583_",
  "_099601_",
  "_099611_",
  "_099613_",
  "_099615_",
  "_099616_",
  "_099617_",
  "_099619_",
  "_099622_",
  "_099623_",
  "_099624_",
  "_099625_",
  "_099626_",
  "_099627_",
  "_099628_",
  "_099629_",
  "_099630_",
  "_099631_",
  "_099634_",
  "_099635_",
  "_099636_",
  "_099637_",
  "_099638_",
  "_099639_",
  "_099640_",
  "_099641_",
  "_099642_",
  "_099643_",
  "_099646_",
  "_103440_",
  "_103487_",
  "eco1__066910_",
  "eco1__066913_",
  "eco1__066915_",
  "eco1__066919_",
  "eco1__066921_",
  "eco1__066975_",
  "eco1__069043_",
  "eco1__069044_",
  "eco1__069049_",
  "eco1__069050_",
  "eco1__069062_",
  "eco1__069072_",
  "eco1__073846_",
  "eco1__073849_",
  "eco1__074137_",
  "eco1__074271_",
  "eco1__074928_",
  "eco1__074951_",
  "eco1__075715_",
  "eco1__076471_",
  "eco1__076486_",
  "eco1__076985_",
  "eco1__082446_",
  "eco1__082447_",
  "eco1__082485_",
  "eco1__082486_",
  "eco1__082487_",
  "eco1__082488_",
  "eco1__082701_",
  "eco1__083445_",
  "eco1__083806_",
  "eco1__083807_",
  "eco1__083808_",
  "eco1__083809_",
  "eco1__083810_",
  "eco1__083811_",
  "eco1__083812_",
  "eco1__083813_",
  "eco1__084182_",
  "eco1__084183_",
  "eco1__084184_",
  "eco1__084185_",
  "eco1__084399_",
  "eco1__084705_",
  "eco1__085339_",
  "eco1__085340_",
  "eco1__088848_",
  "eco1__089858_",
  "eco1__090353_",
  "eco1__090517_",
  "eco1__090922_",
  "eco1__090963_",
  "eco1__091013_",
  "eco1__091043_",
  "eco1__094232_",
  "eco1__094266_",
  "eco1__095052_",
  "eco1__095053_",
  "eco1__095081_",
  "eco1__095082_",
  "eco1__095083_",
  "eco1__097916_",
  "eco1__097917_",
  "eco1_inverter_014603_",
  "eco1_inverter_014650_",
  "eco1_inverter_016726_",
  "eco1_inverter_016740_",
  "eco1_inverter_016761_",
  "eco1_inverter_016763_",
  "eco1_inverter_016764_",
  "eco1_inverter_016767_",
  "eco1_inverter_016769_",
  "eco1_inverter_016803_",
  "eco1_inverter_018956_",
  "eco1_inverter_018987_",
  "eco1_inverter_023846_",
  "eco1_inverter_024312_",
  "eco1_inverter_025281_",
  "eco1_inverter_025902_",
  "eco1_inverter_025924_",
  "eco1_inverter_025943_",
  "eco1_inverter_028108_",
  "eco1_inverter_028109_",
  "eco1_inverter_031861_",
  "eco1_inverter_035010_",
  "eco1_inverter_036314_",
  "eco1_inverter_036341_",
  "eco1_inverter_036651_",
  "eco1_inverter_036980_",
  "eco1_inverter_044504_",
  "rebuffer1011",
  "rebuffer1061",
  "rebuffer1157",
  "rebuffer1158",
  "rebuffer1159",
  "rebuffer1160",
  "rebuffer1161",
  "rebuffer1162",
  "rebuffer1192",
  "rebuffer1193",
  "rebuffer1194",
  "rebuffer1195",
  "rebuffer1201",
  "rebuffer1649",
  "rebuffer1651",
  "rebuffer1653",
  "rebuffer1656",
  "rebuffer1657",
  "rebuffer1659",
  "rebuffer1660",
  "rebuffer1661",
  "rebuffer1662",
  "rebuffer1663",
  "rebuffer1664",
  "rebuffer1665",
  "rebuffer1734",
  "rebuffer1735",
  "rebuffer1740",
  "rebuffer1744",
  "rebuffer1745",
  "rebuffer1746",
  "rebuffer1747",
  "rebuffer1751",
  "rebuffer1753",
  "rebuffer1754",
  "rebuffer1961",
  "rebuffer1964",
  "rebuffer1994",
  "rebuffer1995",
  "rebuffer2015",
  "rebuffer2030",
  "rebuffer2035",
  "rebuffer2036",
  "rebuffer2037",
  "rebuffer2038",
  "rebuffer2039",
  "rebuffer2040",
  "rebuffer2041",
  "rebuffer2042",
  "rebuffer2043",
  "rebuffer2044",
  "rebuffer2045",
  "rebuffer2049",
  "rebuffer2056",
  "rebuffer2057",
  "rebuffer2058",
  "rebuffer2252",
  "rebuffer2253",
  "rebuffer39",
  "rebuffer41",
  "rebuffer76",
  "rebuffer79",
  "rebuffer81",
  "rebuffer82",
  "rebuffer85",
  "rebuffer86",
  "rebuffer87",
  "rebuffer89",
  "rebuffer90",
  "remap2288",
  "remap2389",
  "remap2390",
  "remap4004",
  "remap4005",
  "remap4006",
  "remap4007",
  "remap4008",
  "remap4009",
  "remap4010",
  "remap4011",
  "remap4012",
  "remap4013",
  "remap4014",
  "remap4015",
  "remap4016",
  "remap4017",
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
# (build/eco2/pnr/reports/cones.rpt): 70 new flops, 2135 copied gates and
# 145 inverters make 2350 cells added, and 2666 gates are left dead.
[[goal]]
figure = "cells_added"
max    = 4700

[[goal]]
figure = "cells_removed"
max    = 5332

[[goal]]
figure = "nets_rerouted"
