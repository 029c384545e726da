# Start layout of release 1.3
# The final DEF and GDS that the flow of commit d3df483 builds, as run 24 and run 26 built them. The DEF is
# compared byte for byte. The GDS writer of this release writes no dates, so the content sha256 of the GDS is
# its sha256. Both were taken with "python3 flow/metal_eco_start.py digest" on fcx.def and fcx.gds of run 26,
# and run 24 gave the same.
commit d3df4831d36e3b7d3490197690a525d039b0cc0e
def_sha256 09cae5046f57a6edc0305e7e67e81795200bd0ff775f7ccd2d517efd3b9c4a9f
gds_content_sha256 d46b8edef9c3cce710bbdaec4c6bf68ee7813abf35c08f092a2bc70b9bf03d19
