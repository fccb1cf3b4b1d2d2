--- a/tb/fpn_tb_pkg.sv
+++ b/tb/fpn_tb_pkg.sv
@@ -42,12 +42,19 @@ package fpn_tb_pkg;
     return name;
   endfunction
 
+  // A patched copy of the bench reads the cases of its own copy, whose folder
+  // the design's description gives as FPN_CASES.
   function automatic int open_script(input string file);
     string path;
     int fd;
-    path = {"tests/cases/", test_name(), "/", file};
+`ifdef FPN_CASES
+    path = {`FPN_CASES, "/", test_name(), "/", file};
     fd = $fopen(path, "r");
     if (fd == 0) $display("ERROR cannot open %s", path);
+`else
+    fd = 0;
+    $display("ERROR FPN_CASES does not name the folder of the cases");
+`endif
     return fd;
   endfunction
 
