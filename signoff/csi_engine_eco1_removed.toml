# Exceptions of the frozen check of release 1.1, written by make eco-frozen-list from the ECO's report.
[frozen]
except = [
    # new clock sinks: the flip-flops of the two power copies, their clock gates and the gates' leaf buffers
    "u_sequencer.pow0_q*", "u_sequencer.pow1_q*", "u_report_tx.power_q*",
    "u_sequencer.u_power_gate.u_icg", "u_report_tx.u_power_gate.u_icg", "eco1_clkbuf_*",
    # removed: the old fan-in cones of the changed registers, and the hold buffers of the scan links
    # that the new flip-flops enter
    "_049840_",
    "_049845_",
    "_050083_",
    "_050084_",
    "_050085_",
    "_050087_",
    "_050684_",
    "_050765_",
    "_050771_",
    "_050781_",
    "_050787_",
    "_050789_",
    "_050790_",
    "_050791_",
    "_050797_",
    "_050800_",
    "_050804_",
    "_050805_",
    "_050806_",
    "_051075_",
    "_051076_",
    "_051077_",
    "_051078_",
    "_051079_",
    "_051080_",
    "_051081_",
    "_051082_",
    "_051083_",
    "_051084_",
    "_051085_",
    "_051086_",
    "_051087_",
    "_051088_",
    "_051089_",
    "_051090_",
    "_051091_",
    "_051092_",
    "_051093_",
    "_051094_",
    "_051095_",
    "_051096_",
    "_051097_",
    "_051098_",
    "_051099_",
    "_051100_",
    "_051101_",
    "_051102_",
    "_051103_",
    "_051104_",
    "_051105_",
    "_051106_",
    "_051107_",
    "_051108_",
    "_051109_",
    "_051110_",
    "_051111_",
    "_051112_",
    "_051113_",
    "_051114_",
    "_051115_",
    "_051116_",
    "_051117_",
    "_051118_",
    "_051119_",
    "_051120_",
    "_051121_",
    "_051122_",
    "_051123_",
    "_051124_",
    "_051125_",
    "_051126_",
    "_051127_",
    "_051128_",
    "_051129_",
    "_051130_",
    "_051131_",
    "_051132_",
    "_051133_",
    "_051134_",
    "_051135_",
    "_051136_",
    "_051137_",
    "_051138_",
    "_051139_",
    "_051140_",
    "_051141_",
    "_051142_",
    "_051143_",
    "_051144_",
    "_051145_",
    "_051146_",
    "_051147_",
    "_051148_",
    "_051149_",
    "_051150_",
    "_051151_",
    "_051152_",
    "_051153_",
    "_051154_",
    "_051155_",
    "_051156_",
    "_051157_",
    "_051158_",
    "_051159_",
    "_051160_",
    "_051161_",
    "_051162_",
    "_051163_",
    "_051164_",
    "_051165_",
    "_051166_",
    "_051167_",
    "_051168_",
    "_051169_",
    "_051170_",
    "_051171_",
    "_051172_",
    "_051173_",
    "_051174_",
    "_051175_",
    "_051176_",
    "_051177_",
    "_051178_",
    "_051179_",
    "_051180_",
    "_051181_",
    "_051182_",
    "_051183_",
    "_051184_",
    "_051185_",
    "_051186_",
    "_051187_",
    "_051188_",
    "_051189_",
    "_051190_",
    "_051191_",
    "_051192_",
    "_051193_",
    "_051194_",
    "_051195_",
    "_051196_",
    "_060850_",
    "_060957_",
    "hold5189",
    "hold5603",
    "hold5627",
    "hold5851",
    "hold6190",
    "hold6202",
    "hold6259",
    "hold6264",
    "hold6276",
    "hold6277",
    "hold6278",
    "hold6280",
    "hold6287",
    "hold6302",
    "hold6326",
    "hold6370",
    "hold6420",
    "hold6447",
    "hold6453",
    "hold6461",
    "hold6465",
    "hold6529",
    "hold6557",
    "hold6574",
    "hold6584",
    "hold6590",
    "hold6595",
    "hold6875",
    "hold7092",
    "hold7154",
    "hold8055",
    "hold8067",
    "hold8072",
    "hold8094",
    "hold8097",
    "hold8102",
    "hold8116",
    "hold8118",
    "hold8133",
    "hold8135",
    "hold8138",
    "hold8155",
    "hold8222",
    "hold8265",
    "hold8761",
    "hold8832",
    "hold8845",
    "hold8848",
    "hold8852",
    "rebuffer1972",
    "rebuffer2045",
    "rebuffer2046",
    "rebuffer2088",
]
