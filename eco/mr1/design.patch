--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=bisttraffic",
       "+test=waitflag",
       "+test=regreset",
-      "+test=bistport",
+      "+test=bistport+clipflag",
       "+test=corereset",
       "+test=regreset +seed=2",
       "+test=corereset +seed=2"
