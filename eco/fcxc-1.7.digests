# Start layout of the compact derivative fcxc, release 1.7
# The final DEF and GDS of fcxc that the flow of commit 2bbc6f7 builds, as run 43 (working checkout) built
# them and make metal-eco-start-bad LEVEL=fcxc built them again from that commit in a clean extraction. The DEF is compared byte for byte, and the GDS writer writes no dates, so the content sha256 of the GDS
# is its sha256. Both were taken with "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 43.
commit 2bbc6f7a954f0275046e98a14015919d530b8d79
def_sha256 b7faaae5231820465c8d359bf68a36df5ef25e96754954d6fd7b0ff885f391d8
gds_content_sha256 574b774a80547d3fcae86f5b2f94d6ce31ab76024a4b6cdcfb502b232f289578
