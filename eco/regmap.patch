--- a/scripts/regmap.py	2026-12-26 19:42:17.059735233 +0000
+++ b/scripts/regmap.py	2026-12-26 19:44:06.324117403 +0000
@@ -15,7 +15,7 @@
 COLUMNS = ("Address", "Register", "Field", "Bits", "Access", "Reset", "Description")
 REVISIONS = "Revisions"
 REVISION_COLUMNS = ("Revision", "Releases", "Register", "Field", "Reset", "Description")
-REVISION = "02"  # revision of the RTL in rtl/
+REVISION = "03"  # revision of the RTL in rtl/
 ACCESS_TYPES = ("RO", "RW", "W1C", "CMD")
 REGISTER_BITS = 32
 ADDRESS_BITS = 16
