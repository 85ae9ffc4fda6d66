include = "signoff/hsync.limits.toml"
design = "design.json"
patience = 3

# Release 1.1 is a functional ECO on the 1.0 layout: synth is the netlist of the new RTL, and the
# layout is the ECO's, on the 1.0 layout built again from its own commit.
[files]
synth = "build/synth/hsync.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Targets of the ECO: every base cell keeps its place and its size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Except: the 26 spare flops, which the tree check counts as new sinks though their clock pins
# are tied low and no tree reaches them, and the 434 gates and buffers of the old cones that the
# ECO's sweep removes. The second list is the sweep's own, from the ECO report (build/eco/eco.rpt,
# section Cells removed by the sweep), copied in with the names sorted.
[frozen]
start = "build/base/tree/build/flow/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 keeps the 1.0 layout, removes only the dead gates of the changed cones and adds cells in free sites"
except = [
    "spare_*_sdfrbp_*",
    "_31630_", "_32275_", "_38249_", "_38253_", "_54180_", "_54226_", "_54228_", "_54229_",
    "_54258_", "_54260_", "_54261_", "_54263_", "_54264_", "_54265_", "_54266_", "_54268_",
    "_54269_", "_54270_", "_54272_", "_54273_", "_54274_", "_54275_", "_54277_", "_54281_",
    "_54282_", "_54284_", "_54306_", "_54315_", "_54316_", "_54317_", "_54318_", "_54319_",
    "_54320_", "_54324_", "_54330_", "_54331_", "_54332_", "_54335_", "_54340_", "_54347_",
    "_54350_", "_54351_", "_54352_", "_54372_", "_54374_", "_54375_", "_54377_", "_54381_",
    "_54403_", "_54404_", "_54405_", "_54406_", "_54407_", "_54409_", "_54419_", "_54421_",
    "_54422_", "_54423_", "_54424_", "_54427_", "_54429_", "_54430_", "_54431_", "_54432_",
    "_54433_", "_54434_", "_54439_", "_54442_", "_54443_", "_54444_", "_54445_", "_54446_",
    "_54447_", "_54452_", "_54456_", "_54457_", "_54458_", "_54459_", "_54465_", "_54473_",
    "_54474_", "_54475_", "_54482_", "_54484_", "_54487_", "_54488_", "_54491_", "_54502_",
    "_54504_", "_54505_", "_54506_", "_54507_", "_54508_", "_54510_", "_54515_", "_54517_",
    "_54518_", "_54519_", "_54520_", "_54521_", "_54522_", "_54523_", "_54524_", "_54527_",
    "_54530_", "_54531_", "_54532_", "_54533_", "_54534_", "_54535_", "_54540_", "_54542_",
    "_54543_", "_54544_", "_54545_", "_54546_", "_54547_", "_54550_", "_54552_", "_54553_",
    "_54554_", "_54555_", "_54556_", "_54557_", "_54558_", "_54561_", "_54563_", "_54564_",
    "_54565_", "_54566_", "_54567_", "_54568_", "_54569_", "_54570_", "_54571_", "_54574_",
    "_54576_", "_54577_", "_54578_", "_54580_", "_54581_", "_54582_", "_54585_", "_54587_",
    "_54588_", "_54589_", "_54590_", "_54591_", "_54592_", "_54595_", "_54597_", "_54598_",
    "_54599_", "_54600_", "_54601_", "_54602_", "_54605_", "_54607_", "_54608_", "_54609_",
    "_54610_", "_54611_", "_54612_", "_54615_", "_54618_", "_54619_", "_54620_", "_54622_",
    "_54623_", "_54624_", "_54628_", "_54630_", "_54631_", "_54632_", "_54633_", "_54634_",
    "_54635_", "_54638_", "_54640_", "_54641_", "_54642_", "_54643_", "_54644_", "_54645_",
    "_54648_", "_54649_", "_54650_", "_54651_", "_54652_", "_54653_", "_54654_", "_54655_",
    "_54656_", "_54657_", "_54659_", "_54660_", "_54661_", "_54662_", "_54663_", "_54664_",
    "_54667_", "_54669_", "_54670_", "_54671_", "_54672_", "_54673_", "_54674_", "_54677_",
    "_54679_", "_54680_", "_54681_", "_54682_", "_54683_", "_54684_", "_54687_", "_54689_",
    "_54690_", "_54691_", "_54694_", "_54697_", "_54699_", "_54700_", "_54701_", "_54702_",
    "_54703_", "_54704_", "_54707_", "_54709_", "_54710_", "_54711_", "_54712_", "_54713_",
    "_54714_", "_54717_", "_54719_", "_54720_", "_54721_", "_54722_", "_54723_", "_54724_",
    "_54727_", "_54731_", "_54732_", "_54733_", "_54738_", "_54741_", "_54743_", "_54746_",
    "_54749_", "_54750_", "_54751_", "_54754_", "_54756_", "_54757_", "_54759_", "_54762_",
    "_54765_", "_54766_", "_54767_", "_54770_", "_54771_", "_54773_", "_54774_", "_54775_",
    "_54777_", "_54778_", "_54779_", "_54780_", "_54783_", "_54784_", "_54787_", "_54789_",
    "_54790_", "_54791_", "_54794_", "_54796_", "_54797_", "_54798_", "_54801_", "_54803_",
    "_54804_", "_54807_", "_54809_", "_54810_", "_54811_", "_54814_", "_54816_", "_54817_",
    "_54818_", "_54821_", "_54824_", "_54825_", "_54828_", "_54830_", "_54831_", "_54832_",
    "_54835_", "_54837_", "_54838_", "_54839_", "_54842_", "_54844_", "_54845_", "_54846_",
    "_54849_", "_54961_", "fanout11965", "fanout11967", "fanout12266", "fanout12267",
    "fanout12268", "fanout12270", "fanout12271", "fanout12474", "fanout12629", "fanout12666",
    "fanout16046", "fanout16054", "fanout16079", "fanout16087", "fanout16088", "fanout16908",
    "fanout17244", "fanout17376", "fanout17384", "fanout17388", "fanout17392", "fanout17394",
    "fanout17395", "fanout17396", "load_slew12061", "load_slew12265", "load_slew12269",
    "load_slew12667", "load_slew12674", "load_slew12675", "load_slew12683", "load_slew12689",
    "rebuffer3117", "rebuffer3119", "rebuffer3197", "rebuffer4902", "rebuffer4903", "rebuffer5190",
    "rebuffer5193", "rebuffer5194", "rebuffer5314", "rebuffer5316", "rebuffer5399", "rebuffer5400",
    "rebuffer5503", "rebuffer5504", "rebuffer5588", "rebuffer5591", "rebuffer5592", "rebuffer5593",
    "rebuffer5594", "rebuffer5597", "rebuffer5607", "rebuffer5609", "rebuffer5612", "rebuffer5613",
    "rebuffer5646", "rebuffer5684", "rebuffer5685", "rebuffer5687", "rebuffer8145", "rebuffer8146",
    "rebuffer8644", "rebuffer8730", "rebuffer8731", "rebuffer8749", "rebuffer8755", "rebuffer8756",
    "rebuffer8757", "rebuffer8759", "rebuffer8763", "rebuffer8765", "rebuffer8767", "rebuffer8768",
    "rebuffer8769", "rebuffer8772", "rebuffer8774", "rebuffer8775", "rebuffer8776", "rebuffer8777",
    "rebuffer8778", "rebuffer8779", "rebuffer8780", "rebuffer8781", "rebuffer8782", "rebuffer8783",
    "rebuffer8784", "rebuffer8785", "rebuffer8937", "rebuffer13358", "rebuffer13359",
    "rebuffer13430", "rebuffer13719", "rebuffer13750", "rebuffer13765", "rebuffer13766",
    "rebuffer13769", "rebuffer13770", "rebuffer13771", "rebuffer13772", "rebuffer13773",
    "rebuffer13774", "rebuffer13778", "rebuffer13779", "rebuffer13780", "rebuffer13781",
    "rebuffer13784", "rebuffer13785", "rebuffer14674", "rebuffer14775", "rebuffer14791",
    "rebuffer14800", "rebuffer14876", "rebuffer14983", "rebuffer14984", "rebuffer16609",
    "remap14097", "remap14185", "remap14221", "remap14222", "remap14256", "remap14257",
    "remap14258", "remap14259", "remap14260", "remap14331", "remap14332", "remap14351",
]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's density rules are not run here. They are chip rules (TM2.c is a minimum over the
# whole chip), and the block leaves TopMetal2 to the chip, so the chip's density run covers the
# block. The block's own figures are in the integration notes, section Metal fill.

[[mode]]
name = "func"
sdc = ["constraints/hsync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsync.sdc"]

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset directly"
