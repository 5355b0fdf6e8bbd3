s/\\u_merge\.precedes\[/\\u_merge.order[/
