# Start layout of the compact derivative fcxc, release 1.8
# The final DEF and GDS of fcxc that the flow of commit 68c920b builds, as run 51 (make signoff from a clean
# checkout) built them, byte for byte as runs 48 and 50 had on commits eac8df6 and 5d7a46d. The DEF is compared byte for byte, and the
# GDS writer writes no dates, so the content sha256 of the GDS is its sha256. Both were taken with
# "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of runs 48, 50 and 51.
commit 68c920bd166f9266fdac5d84f06b09fcfd060195
def_sha256 5d112ea736ff7d64ba64124861d5fc33483e91d5ecc72588fc9941a73448029d
gds_content_sha256 8f44b8f39bdbf8d72e4ec66489dbf64a263b6b957c9259622de8cf81128e5763
