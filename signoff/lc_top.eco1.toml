include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
name = "lc_top-eco1"
design = "$eco_build/lc_top.json"

# ECO count_clear on the routed top of release 1.2. The slice is release
# 1.2's, from the base build; the changed top is in the ECO's build folder.
[vars]
build = "build"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"
eco_build = "build/eco/count_clear"

[files]
synth = "$eco_build/lc_top/synth/lc_top.v"
def = "$eco_build/lc_top/final/lc_top.def"
gds = "$eco_build/lc_top/final/lc_top.gds"

[frozen]
start = "$build/lc_top/final/lc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change of the top's register counts and identifier, patched into the routed layout of release 1.2 with every start cell in place; the cells under except are the gates that only the old next-state logic of the 48 changed registers read, which the patch removes"
# Gates left without loads once the changed registers take their new logic
except = [
  "remap12084",
  "u_estimator._07583_",
  "u_estimator._07584_",
  "u_estimator._07585_",
  "u_estimator._07586_",
  "u_estimator._07587_",
  "u_estimator._07588_",
  "u_estimator._07589_",
  "u_estimator._07590_",
  "u_estimator._07591_",
  "u_estimator._07592_",
  "u_estimator._07593_",
  "u_estimator._07594_",
  "u_estimator._07595_",
  "u_estimator._07596_",
  "u_estimator._07597_",
  "u_estimator._07598_",
  "u_estimator._07599_",
  "u_estimator._07600_",
  "u_estimator._07601_",
  "u_estimator._07602_",
  "u_estimator._07603_",
  "u_estimator._07604_",
  "u_estimator._07605_",
  "u_estimator._07606_",
  "u_estimator._07607_",
  "u_estimator._07608_",
  "u_estimator._07609_",
  "u_estimator._07610_",
  "u_estimator._07611_",
  "u_estimator._07612_",
  "u_estimator._07613_",
  "u_estimator._07614_",
  "u_estimator._07615_",
  "u_estimator._07616_",
  "u_estimator._07617_",
  "u_estimator._07619_",
  "u_estimator._07621_",
  "u_estimator._07622_",
  "u_estimator._07623_",
  "u_estimator._07624_",
  "u_estimator._07625_",
  "u_estimator._07626_",
  "u_estimator._07627_",
  "u_estimator._07628_",
  "u_estimator._07629_",
  "u_estimator._07630_",
  "u_estimator._07631_",
  "u_estimator._07632_",
  "u_estimator._07633_",
  "u_estimator._07634_",
  "u_estimator._07635_",
  "u_estimator._07636_",
  "u_estimator._07637_",
  "u_estimator._07638_",
  "u_estimator._07639_",
  "u_estimator._07640_",
  "u_estimator._07641_",
  "u_estimator._07642_",
  "u_estimator._07643_",
  "u_estimator._07644_",
  "u_estimator._07645_",
  "u_estimator._07646_",
  "u_estimator._07647_",
  "u_estimator._07648_",
  "u_estimator._07649_",
  "u_estimator._07650_",
  "u_estimator._07651_",
  "u_estimator._07652_",
  "u_estimator._07653_",
  "u_estimator._07654_",
  "u_estimator._07655_",
  "u_estimator._07656_",
  "u_estimator._07657_",
  "u_estimator._07658_",
  "u_estimator._07659_",
  "u_estimator._07660_",
  "u_estimator._07661_",
  "u_estimator._07662_",
  "u_estimator._07663_",
  "u_estimator._07664_",
  "u_estimator._07665_",
  "u_estimator._07666_",
  "u_estimator._07667_",
  "u_estimator._07668_",
  "u_estimator._07669_",
  "u_estimator._07670_",
  "u_estimator._07671_",
  "u_estimator._07672_",
  "u_estimator._07673_",
  "u_estimator._07674_",
  "u_estimator._07675_",
  "u_estimator._07676_",
  "u_estimator._07677_",
  "u_estimator._07678_",
  "u_refit._2653_",
  "u_refit._2723_",
  "u_refit._2725_",
  "u_refit._2726_",
  "u_refit._2727_",
  "u_refit._2728_",
  "u_refit._2729_",
  "u_refit._2730_",
  "u_refit._2731_",
  "u_refit._2732_",
  "u_refit._2733_",
  "u_refit._2734_",
  "u_refit._2735_",
  "u_refit._2736_",
  "u_refit._2737_",
  "u_refit._2738_",
  "u_refit._2739_",
  "u_refit._2740_",
  "u_refit._2741_",
  "u_refit._2742_",
  "u_refit._2743_",
  "u_refit._2744_",
  "u_refit._2745_",
  "u_refit._2746_",
  "u_refit._2747_",
  "u_refit._2748_",
  "u_refit._2749_",
  "u_refit._2750_",
  "u_refit._2751_",
  "u_refit._2752_",
  "u_refit._2753_",
  "u_refit._2754_",
  "u_refit._2755_",
  "u_refit._2756_",
  "u_refit._2757_",
  "u_refit._2758_",
  "u_refit._2759_",
  "u_refit._2760_",
  "u_refit._2761_",
  "u_refit._2762_",
  "u_refit._2763_",
  "u_refit._2766_",
  "u_refit._2767_",
  "u_refit._2768_",
  "u_reg_file._1318_",
  "u_reg_file._1330_",
  "u_reg_file._1338_",
  "u_reg_file._1344_",
  "u_reg_file._1347_",
  "u_reg_file._1348_",
  "u_reg_file._1349_",
  "u_reg_file._1350_",
  "u_reg_file._1353_",
  "u_reg_file._1354_",
  "u_reg_file._1356_",
  "u_reg_file._1357_",
]

# Figures of the change note (eco/count_clear/README.rst), with its allowance
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 175

[[goal]]
figure = "nets_rerouted"
max = 700

# Mutants of the changed logic, each planted in the patched sources, which the
# bench must catch (tests/cases/count_clear_faults)

[[fault]]
name = "clear_swapped"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/clear_swapped.patch"
fails = "bench"

[[fault]]
name = "est_clear_ignored"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "est_clear_on_read"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_clear_on_read.patch"
fails = "bench"

[[fault]]
name = "est_in_lost_at_clear"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_in_lost_at_clear.patch"
fails = "bench"

[[fault]]
name = "est_in_not_cleared"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_in_not_cleared.patch"
fails = "bench"

[[fault]]
name = "est_out_lost_at_clear"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_out_lost_at_clear.patch"
fails = "bench"

[[fault]]
name = "est_out_not_cleared"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_out_not_cleared.patch"
fails = "bench"

[[fault]]
name = "est_unobserved_lost_at_clear"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_unobserved_lost_at_clear.patch"
fails = "bench"

[[fault]]
name = "est_unobserved_not_cleared"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/est_unobserved_not_cleared.patch"
fails = "bench"

[[fault]]
name = "identifier_of_1_2"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/identifier_of_1_2.patch"
fails = "bench"

[[fault]]
name = "rej_clear_drops_pair"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/rej_clear_drops_pair.patch"
fails = "bench"

[[fault]]
name = "rej_clear_ignored"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/rej_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "rej_clear_on_read"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/rej_clear_on_read.patch"
fails = "bench"

[[fault]]
name = "rej_lost_at_clear"
build = "patch -p0 -d build/eco/count_clear/src < tests/cases/count_clear_faults/rej_lost_at_clear.patch"
fails = "bench"
