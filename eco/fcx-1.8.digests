# Start layout of the block fcx, release 1.8
# The final DEF and GDS of fcx that the flow of commit 5d7a46d builds, as run 50 (make signoff from a clean
# checkout) built them. The DEF is compared byte for byte, and the GDS writer writes no dates, so the content
# sha256 of the GDS is its sha256. Both were taken with "python3 flow/metal_eco_start.py digest" on fcx.def and
# fcx.gds of run 50.
commit 5d7a46d9c4b52ea3be02a7caa234abc1c70a17b8
def_sha256 d69b722a678c0122637ca800e92ce99867c9919e77d351bb06fcced1eaf00381
gds_content_sha256 0991953bc7ad284da30f07655105ab2b108cfbac3268128bd3047a80ac3acde3
