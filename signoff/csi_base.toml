# Layout views of the base, written from the final database by the flow
[vars]
build = "build/csi"

[files]
synth = "$build/synth/csi_top.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"
