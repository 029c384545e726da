# Start layout of the derivative fcxw, release 1.6
# The final DEF and GDS of fcxw that the flow of commit b0873d1 builds, as run 40 (working checkout) and
# run 42 (clean checkout) built them, byte for byte. The DEF is compared byte for byte, and the GDS writer
# writes no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 42.
commit b0873d187bf46a0d0943067e75a4bd1619e89e35
def_sha256 0f2ec2c79fa752d3121b1b2a3a64a99026d3dbe1423f918b366418c260aed3cd
gds_content_sha256 b20d5d26ba556eff248e22bc64f91cac237b1115dbcec6dc780bb28b099deb48
