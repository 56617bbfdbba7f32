+test=commit_at_notice
+test=commit_at_notice +period_ns=0.94
