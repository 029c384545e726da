# Start layout of release 1.1
# The final DEF and GDS that the flow of commit 1db2396 builds, as run 9 and run 11 built them. The DEF is
# compared byte for byte. The GDS writer of that commit stamps dates into BGNLIB and BGNSTR, so the GDS is
# compared by its content sha256, the sha256 of its records with those dates set to zero. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 11, and run 9 gave the same.
commit 1db23960c516b5b800ce07879de494d4d118818f
def_sha256 ecc13936f569c57b944d31e007fb2e942baad34222b94da56d31e4ec9babd799
gds_content_sha256 8c92d09b5468afdd7c60bf8883d4452f76655f02c897c08fb513895a1ad6036c
