# Layout views of the base, written from the final database by the flow
[files]
synth = "build/csi/synth/csi_top.v"
def = "build/csi/results/6_final.def"
gds = "build/csi/results/6_final.gds"
