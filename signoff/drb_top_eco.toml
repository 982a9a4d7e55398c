# Read return buffer top sign-off, release 1.1 ECO
include = "signoff/drb_top.limits.toml"
name = "drb_top-eco"

# The single-threaded constraint audit took 40 minutes of a 60-minute time-out on a loaded machine
patience = 6
design = "designs/drb_top_eco.json"

[files]
synth = "build/eco/drb_top/synth.v"
def = "build/eco/drb_top/final.def"
gds = "build/eco/drb_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/drb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/drb_top_shift.sdc"]

# Drivers, loads and the tester's timing in shift
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

# Memories and the hardened partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "drb_subch"
lef = "build/flow/drb_subch/abstract/drb_subch.lef"
gds = "build/flow/drb_subch/final.gds"
lib = { slow = "build/flow/drb_subch/abstract/drb_subch_SS.lib", typical = "build/flow/drb_subch/abstract/drb_subch_TT.lib", fast = "build/flow/drb_subch/abstract/drb_subch_FF.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset, asynchronous, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset, asynchronous, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rd_rst*_n"]
to = ["u_sched_if.u_rd_reset_sync*"]
reason = "each PHY's read clock reset, asynchronous, two stages into core_clk at the scheduler interface"

[[crossing]]
scheme = "other"
from = ["rd_rst*_n"]
to = ["u_subch*.rd_rst_n"]
reason = "each PHY's read clock reset into its partition, which synchronizes it into both of its clocks under its own sign-off"

[[crossing]]
scheme = "other"
from = ["u_timestamp.gray_q*"]
to = ["u_subch*.ts_gray"]
reason = "the Gray timestamp copies, whose two-stage synchronizer into rd_clk lies inside each partition under its own sign-off"

[[crossing]]
scheme = "other"
from = ["reset_subch_q"]
to = ["u_subch*.core_rst_n"]
modes = ["func"]
reason = "the partitions' synchronous core reset, which each partition also takes through a reset synchronizer into rd_clk under its own sign-off"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain ends on scan_out, the top's own and the partitions', which no functional receiver reads while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_q"]
reason = "the AHB request level, two stages into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.xfer_write_q", "u_ahb_regs.xfer_addr_q*", "u_ahb_regs.xfer_wdata_q*"]
reason = "the AHB command, held from before the request until the core side has finished, taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_up_q", "u_ahb_regs.xfer_idle_q", "u_ahb_regs.ack_q"]
reason = "the core side's handshake status, two stages into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.rdata_q*", "u_ahb_regs.error_q"]
reason = "the read data and response, held from before the acknowledge until the fabric side has taken them on the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a subordinate treats IDLE and BUSY alike as no transfer, and NONSEQ and SEQ alike as a transfer, so only HTRANS[1] is read"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"

# Release 1.1 against release 1.0
# The start is the routed and filled top of release 1.0, built by the flow from the released
# files. The change adds its new registers to the clock tree and removes the gates and repair
# buffers that fed only the registers whose cones it replaced. The fill that gave way to the new
# cells is not listed, since placement leaves fill out of its comparison.
[frozen]
start = "build/flow/drb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds LATE_TAG: 132 new registers on the core clock tree, and the old cones of the 20 registers whose fan-in the change replaces are removed"
# Begin of the cells that the change adds to the clock tree or removes, written by scripts/eco_frozen_except.py
except = [
  "late_tag_east_q*",
  "u_ahb_regs.late_tag_q*",
  "u_ahb_regs.late_valid_q*",
  "hold14783",
  "rebuffer2576",
  "rebuffer2577",
  "rebuffer2578",
  "rebuffer2579",
  "rebuffer2580",
  "rebuffer2581",
  "rebuffer2582",
  "rebuffer2583",
  "rebuffer2584",
  "rebuffer2585",
  "rebuffer2586",
  "rebuffer2587",
  "rebuffer2588",
  "rebuffer2589",
  "rebuffer2590",
  "rebuffer2591",
  "rebuffer2592",
  "rebuffer2593",
  "rebuffer2594",
  "rebuffer2595",
  "rebuffer2597",
  "rebuffer2598",
  "rebuffer2599",
  "rebuffer2600",
  "rebuffer2601",
  "rebuffer2602",
  "rebuffer2603",
  "rebuffer2604",
  "rebuffer2605",
  "rebuffer2606",
  "rebuffer2607",
  "rebuffer2608",
  "rebuffer2609",
  "rebuffer2610",
  "rebuffer2611",
  "rebuffer2612",
  "rebuffer2613",
  "rebuffer2614",
  "rebuffer2615",
  "rebuffer2616",
  "rebuffer2617",
  "rebuffer2618",
  "rebuffer2619",
  "rebuffer2620",
  "rebuffer2621",
  "rebuffer2622",
  "rebuffer2623",
  "rebuffer2624",
  "rebuffer2625",
  "rebuffer2626",
  "rebuffer2627",
  "rebuffer2628",
  "rebuffer2629",
  "rebuffer2630",
  "rebuffer2631",
  "rebuffer2632",
  "rebuffer2633",
  "rebuffer2634",
  "rebuffer2635",
  "rebuffer2636",
  "rebuffer2637",
  "rebuffer2638",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2644",
  "rebuffer2645",
  "rebuffer2646",
  "rebuffer5491",
  "rebuffer5492",
  "rebuffer5493",
  "rebuffer5494",
  "rebuffer6995",
  "rebuffer7039",
  "rebuffer7105",
  "rebuffer7233",
  "rebuffer7234",
  "rebuffer7235",
  "rebuffer7307",
  "rebuffer7308",
  "rebuffer8794",
  "rebuffer9319",
  "rebuffer9320",
  "rebuffer9321",
  "rebuffer9322",
  "rebuffer9323",
  "u_ahb_regs._3283_",
  "u_ahb_regs._3290_",
  "u_ahb_regs._3291_",
  "u_ahb_regs._3292_",
  "u_ahb_regs._3293_",
  "u_ahb_regs._3294_",
  "u_ahb_regs._3295_",
  "u_ahb_regs._3296_",
  "u_ahb_regs._3297_",
  "u_ahb_regs._3301_",
  "u_ahb_regs._3302_",
  "u_ahb_regs._3303_",
  "u_ahb_regs._3304_",
  "u_ahb_regs._3306_",
  "u_ahb_regs._3307_",
  "u_ahb_regs._3309_",
  "u_ahb_regs._3311_",
  "u_ahb_regs._3312_",
  "u_ahb_regs._3313_",
  "u_ahb_regs._3321_",
  "u_ahb_regs._3322_",
  "u_ahb_regs._3328_",
  "u_ahb_regs._3329_",
  "u_ahb_regs._3331_",
  "u_ahb_regs._3335_",
  "u_ahb_regs._3337_",
  "u_ahb_regs._3343_",
  "u_ahb_regs._3344_",
  "u_ahb_regs._3345_",
  "u_ahb_regs._3346_",
  "u_ahb_regs._3349_",
  "u_ahb_regs._3354_",
  "u_ahb_regs._3356_",
  "u_ahb_regs._3357_",
  "u_ahb_regs._3358_",
  "u_ahb_regs._3359_",
  "u_ahb_regs._3360_",
  "u_ahb_regs._3361_",
  "u_ahb_regs._3362_",
  "u_ahb_regs._3363_",
  "u_ahb_regs._3365_",
  "u_ahb_regs._3366_",
  "u_ahb_regs._3367_",
  "u_ahb_regs._3368_",
  "u_ahb_regs._3369_",
  "u_ahb_regs._3370_",
  "u_ahb_regs._3371_",
  "u_ahb_regs._3372_",
  "u_ahb_regs._3373_",
  "u_ahb_regs._3374_",
  "u_ahb_regs._3386_",
  "u_ahb_regs._3387_",
  "u_ahb_regs._3388_",
  "u_ahb_regs._3389_",
  "u_ahb_regs._3390_",
  "u_ahb_regs._3392_",
  "u_ahb_regs._3394_",
  "u_ahb_regs._3395_",
  "u_ahb_regs._3396_",
  "u_ahb_regs._3397_",
  "u_ahb_regs._3398_",
  "u_ahb_regs._3400_",
  "u_ahb_regs._3401_",
  "u_ahb_regs._3402_",
  "u_ahb_regs._3403_",
  "u_ahb_regs._3404_",
  "u_ahb_regs._3405_",
  "u_ahb_regs._3406_",
  "u_ahb_regs._3407_",
  "u_ahb_regs._3408_",
  "u_ahb_regs._3409_",
  "u_ahb_regs._3410_",
  "u_ahb_regs._3411_",
  "u_ahb_regs._3412_",
  "u_ahb_regs._3413_",
  "u_ahb_regs._3414_",
  "u_ahb_regs._3415_",
  "u_ahb_regs._3416_",
  "u_ahb_regs._3417_",
  "u_ahb_regs._3418_",
  "u_ahb_regs._3419_",
  "u_ahb_regs._3420_",
  "u_ahb_regs._3421_",
  "u_ahb_regs._3422_",
  "u_ahb_regs._3423_",
  "u_ahb_regs._3424_",
  "u_ahb_regs._3425_",
  "u_ahb_regs._3426_",
  "u_ahb_regs._3427_",
  "u_ahb_regs._3428_",
  "u_ahb_regs._3429_",
  "u_ahb_regs._3430_",
  "u_ahb_regs._3431_",
  "u_ahb_regs._3432_",
  "u_ahb_regs._3433_",
  "u_ahb_regs._3434_",
  "u_ahb_regs._3435_",
  "u_ahb_regs._3436_",
  "u_ahb_regs._3437_",
  "u_ahb_regs._3438_",
  "u_ahb_regs._3439_",
  "u_ahb_regs._3440_",
  "u_ahb_regs._3441_",
  "u_ahb_regs._3442_",
  "u_ahb_regs._3443_",
  "u_ahb_regs._3444_",
  "u_ahb_regs._3445_",
  "u_ahb_regs._3446_",
  "u_ahb_regs._3447_",
  "u_ahb_regs._3448_",
  "u_ahb_regs._3449_",
  "u_ahb_regs._3450_",
  "u_ahb_regs._3451_",
  "u_ahb_regs._3452_",
  "u_ahb_regs._3453_",
  "u_ahb_regs._3454_",
  "u_ahb_regs._3455_",
  "u_ahb_regs._3456_",
  "u_ahb_regs._3457_",
  "u_ahb_regs._3458_",
  "u_ahb_regs._3459_",
  "u_ahb_regs._3460_",
  "u_ahb_regs._3461_",
  "u_ahb_regs._3462_",
  "u_ahb_regs._3463_",
  "u_ahb_regs._3464_",
  "u_ahb_regs._3465_",
  "u_ahb_regs._3466_",
  "u_ahb_regs._3467_",
  "u_ahb_regs._3468_",
  "u_ahb_regs._3469_",
  "u_ahb_regs._3470_",
  "u_ahb_regs._3471_",
  "u_ahb_regs._3472_",
  "u_ahb_regs._3473_",
  "u_ahb_regs._3474_",
  "u_ahb_regs._3475_",
  "u_ahb_regs._3476_",
  "u_ahb_regs._3477_",
  "u_ahb_regs._3478_",
  "u_ahb_regs._3479_",
  "u_ahb_regs._3480_",
  "u_ahb_regs._3481_",
  "u_ahb_regs._3482_",
  "u_ahb_regs._3483_",
  "u_ahb_regs._3484_",
  "u_ahb_regs._3485_",
  "u_ahb_regs._3486_",
  "u_ahb_regs._3487_",
  "u_ahb_regs._3488_",
  "u_ahb_regs._3489_",
  "u_ahb_regs._3490_",
  "u_ahb_regs._3491_",
  "u_ahb_regs._3492_",
  "u_ahb_regs._3493_",
  "u_ahb_regs._3494_",
  "u_ahb_regs._3495_",
  "u_ahb_regs._3496_",
  "u_ahb_regs._3497_",
  "u_ahb_regs._3498_",
  "u_ahb_regs._3499_",
  "u_ahb_regs._3500_",
  "u_ahb_regs._3501_",
  "u_ahb_regs._3502_",
  "u_ahb_regs._3503_",
  "u_ahb_regs._3504_",
  "u_ahb_regs._3505_",
  "u_ahb_regs._3506_",
  "u_ahb_regs._3507_",
  "u_ahb_regs._3508_",
  "u_ahb_regs._3509_",
  "u_ahb_regs._3510_",
  "u_ahb_regs._3511_",
  "u_ahb_regs._3512_",
  "u_ahb_regs._3513_",
  "u_ahb_regs._3514_",
  "u_ahb_regs._3515_",
  "u_ahb_regs._3516_",
  "u_ahb_regs._3517_",
  "u_ahb_regs._3518_",
  "u_ahb_regs._3519_",
  "u_ahb_regs._3520_",
  "u_ahb_regs._3521_",
  "u_ahb_regs._3522_",
  "u_ahb_regs._3523_",
  "u_ahb_regs._3524_",
  "u_ahb_regs._3525_",
  "u_ahb_regs._3526_",
  "u_ahb_regs._3527_",
  "u_ahb_regs._3528_",
  "u_ahb_regs._3529_",
  "u_ahb_regs._3530_",
  "u_ahb_regs._3531_",
  "u_ahb_regs._3532_",
  "u_ahb_regs._3533_",
  "u_ahb_regs._3534_",
  "u_ahb_regs._3535_",
  "u_ahb_regs._3536_",
  "u_ahb_regs._3537_",
  "u_ahb_regs._3538_",
  "u_ahb_regs._3539_",
  "u_ahb_regs._3540_",
  "u_ahb_regs._3541_",
  "u_ahb_regs._3542_",
  "u_ahb_regs._3543_",
  "u_ahb_regs._3544_",
  "u_ahb_regs._3545_",
  "u_ahb_regs._3546_",
  "u_ahb_regs._3547_",
  "u_ahb_regs._3548_",
  "u_ahb_regs._3549_",
  "u_ahb_regs._3550_",
  "u_ahb_regs._3551_",
  "u_ahb_regs._3552_",
  "u_ahb_regs._3553_",
  "u_ahb_regs._3554_",
  "u_ahb_regs._3555_",
  "u_ahb_regs._3556_",
  "u_ahb_regs._3557_",
  "u_ahb_regs._3558_",
  "u_ahb_regs._3559_",
  "u_ahb_regs._3560_",
  "u_ahb_regs._3561_",
  "u_ahb_regs._3562_",
  "u_ahb_regs._3563_",
  "u_ahb_regs._3564_",
  "u_ahb_regs._3565_",
  "u_ahb_regs._3566_",
  "u_ahb_regs._3567_",
  "u_ahb_regs._3568_",
  "u_ahb_regs._3569_",
  "u_ahb_regs._3570_",
  "u_ahb_regs._3571_",
  "u_ahb_regs._3572_",
  "u_ahb_regs._3573_",
  "u_ahb_regs._3574_",
  "u_ahb_regs._3575_",
  "u_ahb_regs._3576_",
  "u_ahb_regs._3577_",
  "u_ahb_regs._3578_",
  "u_ahb_regs._3579_",
  "u_ahb_regs._3580_",
  "u_ahb_regs._3581_",
  "u_ahb_regs._3582_",
  "u_ahb_regs._3583_",
  "u_ahb_regs._3584_",
  "u_ahb_regs._3585_",
  "u_ahb_regs._3586_",
  "u_ahb_regs._3587_",
  "u_ahb_regs._3588_",
  "u_ahb_regs._3589_",
  "u_ahb_regs._3590_",
  "u_ahb_regs._3591_",
  "u_ahb_regs._3592_",
  "u_ahb_regs._3593_",
  "u_ahb_regs._3594_",
  "u_ahb_regs._3595_",
  "u_ahb_regs._3596_",
  "u_ahb_regs._3597_",
  "u_ahb_regs._3598_",
  "u_ahb_regs._3599_",
  "u_ahb_regs._3600_",
  "u_ahb_regs._3601_",
  "u_ahb_regs._3602_",
  "u_ahb_regs._3603_",
  "u_ahb_regs._3604_",
  "u_ahb_regs._3605_",
  "u_ahb_regs._3606_",
  "u_ahb_regs._3607_",
  "u_ahb_regs._3608_",
  "u_ahb_regs._3609_",
  "u_ahb_regs._3610_",
  "u_ahb_regs._3611_",
  "u_ahb_regs._3612_",
  "u_ahb_regs._3613_",
  "u_ahb_regs._3614_",
  "u_ahb_regs._3615_",
  "u_ahb_regs._3616_",
  "u_ahb_regs._3617_",
  "u_ahb_regs._3618_",
  "u_ahb_regs._3619_",
  "u_ahb_regs._3620_",
  "u_ahb_regs._3621_",
  "u_ahb_regs._3658_",
  "u_ahb_regs._5621_",
  "u_ahb_regs._5622_",
  "u_ahb_regs._5623_",
  "u_ahb_regs._5624_",
  "u_ahb_regs._5625_",
  "u_ahb_regs._5626_",
  "u_ahb_regs._5627_",
  "u_ahb_regs._5628_",
  "u_ahb_regs._5629_",
  "u_ahb_regs._5630_",
  "u_ahb_regs._5631_",
  "u_ahb_regs._5632_",
  "u_ahb_regs._5633_",
  "u_ahb_regs._5634_",
  "u_ahb_regs._5635_",
  "u_ahb_regs._5636_",
  "u_ahb_regs._5637_",
  "u_ahb_regs._5638_",
  "u_ahb_regs._5639_",
  "u_ahb_regs._5640_",
  "u_ahb_regs._5642_",
  "u_ahb_regs._5643_",
  "u_ahb_regs._5644_",
  "u_ahb_regs._5645_",
  "u_ahb_regs._5646_",
  "u_ahb_regs._5647_",
  "u_ahb_regs._5648_",
  "u_ahb_regs._5649_",
  "u_ahb_regs._5650_",
  "u_ahb_regs._5651_",
  "u_ahb_regs._5652_",
  "u_ahb_regs._5653_",
  "u_ahb_regs._5757_",
  "u_ahb_regs._5758_",
  "u_ahb_regs._5759_",
  "u_ahb_regs._5760_",
  "u_ahb_regs._5761_",
  "u_ahb_regs._5762_",
  "u_ahb_regs._5763_",
]
# End of the written cells
