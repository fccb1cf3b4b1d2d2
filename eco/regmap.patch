--- a/scripts/regmap.py
+++ b/scripts/regmap.py
@@ -15,7 +15,7 @@
 COLUMNS = ("Address", "Register", "Field", "Bits", "Access", "Reset", "Description")
 REVISIONS = "Revisions"
 REVISION_COLUMNS = ("Revision", "Releases", "Register", "Field", "Reset", "Description")
-REVISION = "01"  # revision of the RTL in rtl/
+REVISION = "02"  # revision of the RTL after the ECO patch
 ACCESS_TYPES = ("RO", "RW", "W1C", "CMD")
 REGISTER_BITS = 32
 ADDRESS_BITS = 16
